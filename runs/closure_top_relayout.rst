The top laid out again at the current RTL, and the partition clock pins at its inputs' hold
===========================================================================================

The top's RTL holds the fixes of C-49, C-50 (``5607e65``) and C-51 (``27da4b9``), which no finished database had. This
run lays the top out again at that RTL, on a build folder that started empty: the machine's cache was empty, so the
partition was built again from its RTL as well.

The partition, built again
--------------------------

``make views-part`` from synthesis, twelve threads, on ``de3f4e7``: synthesis 14 s, floorplan 7 s, grid 38 s,
placement 179 s, scan 88 s, tree 258 s, route 2,160 s, eco (two rounds, 0 violations), finish 155 s, views 85 s. Its
whole sign-off (``make signoff-part SIGNOFF_JOBS=3``, beside the top's flow) gave the figures of
runs/closure_clean_signoff.rst again, and ``runs/signoff.csv`` was written unchanged::

   figures: ... synth_cells=22892 die_area_um2=27094 core_area_um2=26378 cell_area_um2=4393.4 wire_length_um=4.3923e+05
   power_mw=33.162 period_ns=0.943 setup_slack_ns=0.014728 hold_slack_ns=0.007923 timed_endpoints=52270 ...
   SIGNOFF PASS opb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top to its route
--------------------

``make finish-top`` with the flow of ``456c3de`` (twelve threads), on the new partition's views:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, grid
     - 8, 8, 97
     -
   * - placement
     - 147
     - 1,021 repeaters (1,014 for 907 slew violations and 7 long wires, 7 more after), func setup +0.1 ps at SS
   * - scan
     - 143
     -
   * - tree
     - 623
     - partition clock pins 0.8 ps apart at SS (430.8, 429.9, 430.8, 429.9 ps), func setup +10.9 ps at SS
   * - route
     - 5,921
     - global route overflow 0, 0 violations after detailed routing; func setup -5.0 ps at SS (one endpoint), hold
       -11.7 ps at FF (223 endpoints), in the stage's one-corner tables

On the routed wires the partition clock pins came apart again::

   eco: routed, before levelling, SS partition clock pins 515.6 534.2 534.9 512.8 ps, spread 22.1 ps
   eco: routed, before levelling, FF partition clock pins 370.1 386.3 387.1 367.7 ps, spread 19.4 ps

Hold at the partitions' inputs
------------------------------

Every endpoint under 5 ps of hold at FF in func on the route stage's database and the eco's extraction of it
(``routed.spef``), one corner in a session with the partition's view of that corner, as the sign-off times it, was a
partition input of partition 1 or 2: 223 of them, down to -11.7 ps. The worst four:

.. list-table::
   :header-rows: 1

   * - input
     - hold at FF (ps)
     - setup at SS (ps)
   * - ``u_part1/simd_rd_valid``, ``u_part2/simd_rd_valid``
     - -11.7, -11.7
     - 43.5, 42.2
   * - ``u_part1/mc_feed_ready``, ``u_part2/mc_feed_ready``
     - -11.0, -11.7
     - 44.7, 45.2
   * - the same inputs of partitions 0 and 3
     - +5.5 to +7.8
     - 24.2 to 27.1

The clock paths differ in one place: the buffer at each channel's tap took 46.7 and 49.0 ps at FF for partitions 1 and
2 against 32.0 and 31.2 ps for partitions 0 and 3, with the same input slew (16.6 ps) and load (11.5 to 13.1 fF), so
the wires from each fork to its inner tap (partitions 1 and 2) are slower than those to its outer tap. That lateness
is wire: 16 to 17 ps at FF for 19 ps at SS. A delay buffer costs about twice its hold at SS, so the inputs behind a
late pin lose more hold than they gain setup. The eco used to delay the early pins up to the latest, which would
have put all four partitions' inputs where those of partitions 1 and 2 are; the stopped eco of
runs/closure_scan_exit.rst left ten of them at -10.7 to -17.0 ps, where setup at SS could not pay for buffers.

Trials in one-corner sessions on the same database and wires (not project checks; the scratch scripts are not kept):

.. list-table::
   :header-rows: 1

   * - change
     - ``u_part1/simd_rd_valid`` hold at FF, setup at SS (ps)
     - endpoints under 5 ps at FF
   * - none
     - -11.7, 43.5
     - 223
   * - muxes of partitions 1 and 2 as ``AO22x2_ASAP7_75t_L``
     - -4.4, 27.2 (partition 2: -4.6, 26.4)
     - 47, all inputs of partitions 1 and 2; no top register got worse
   * - and one ``BUFx2_ASAP7_75t_L`` on the pin
     - +4.6, +9.9 (``mc_feed_ready``: +4.9, +9.3)
     -
   * - or one ``BUFx2_ASAP7_75t_R`` on the pin
     - +6.4, +4.7 (``mc_feed_ready``: +6.8, +2.6)
     -

So ``8487907`` has the eco speed up a late pin before it delays the others: a partition clock pin more than
``ECO_LEVEL_MIN_PS`` (20 ps) after the earliest in the sum of the corners gets the low-Vt master of its mux
(``ECO_PART_MUX_FAST_CELL``), and the delays then level what is left. The fast-corner hold check of the top buffers with
``BUFx2_ASAP7_75t_L`` at the step and cost measured here (9 ps at FF, 19 ps at SS); with the shared 8 ps and 30 ps it
refused the one buffer that these inputs need. In the eco's own session (both corners loaded)::

   eco: partition 1 clock pin 40.0 ps after the earliest in the sum of the corners, 14.0 ps with its mux AO22x2_ASAP7_75t_L for AO22x2_ASAP7_75t_R
   eco: partition 2 clock pin 41.5 ps after the earliest in the sum of the corners, 16.3 ps with its mux AO22x2_ASAP7_75t_L for AO22x2_ASAP7_75t_R
   eco: routed, partition pins levelled, SS partition clock pins 515.6 515.6 516.7 512.8 ps, spread 3.9 ps
   eco: routed, partition pins levelled, FF partition clock pins 370.1 379.0 380.1 367.7 ps, spread 12.4 ps

The wires from the forks to the inner taps are the cause, and the tree stage does not yet see them: they are routed,
and the tree stage balances on estimates. The pins stand 12.4 ps apart at FF after the swap, which the flat port skew
at FF (47.2 ps) has to absorb.

The eco
-------

.. image:: closure_top_relayout_cts.png
   :width: 110
   :alt: The top after its tree stage: the top strip with the two table macros above the four partitions

The eco of ``8487907``, restarted from the route stage's database, swapped the two muxes (above), levelled the channel
groups with no delay buffer (each within 20 ps of its partition in the sum of the corners), inserted 95 clock buffers
and 63 buffers halfway along wires over the slew limit, and its first pass changed 2,448 nets. It then stopped before
its first reroute::

   eco: no free place for part_bist_program\[94\]$_DFF_P_ within 64 sites in rows 1 -1 2 -2 3 -3 away

That flop moves before the first reroute because the router stopped on its ``SE`` pin in four earlier tops (C-42).
``951b5a9`` lets it look up to six rows and 128 sites away; it moved four rows. The first attempt of the first reroute
then stopped after about half an hour on another scan flop's pin, which the pin access check had passed::

   [ERROR DRT-1231] Pin u_sequencer.queue_entry_q\[1\]\[42\]$_DFF_P_/SE does not have access point
   eco: round 1, attempt 1 stopped on pins without access point; wires of net7690 and of the round's 2448 nets destroyed

The second attempt routed the round in 47.7 minutes in all, with 14 violations left, and the two further rounds on
the ten nets of those violations (14.5 and 14.2 minutes) left the same 14, so the stage stopped::

   eco: round 1 routed in 47.7 min, 64 steps, 14 violations
   eco: round 2 routed in 14.5 min, 64 steps, 14 violations
   eco: round 3 routed in 14.2 min, 64 steps, 14 violations
   Error: eco.tcl, 392 14 routing violations after round 3, see .../eco/eco_drc_3.rpt

Thirteen of them lie in the top strip between x = 67.6 and 79.7 um and y = 807.7 and 816.0 um, on M2 (end-of-line
spacing between ``_0227_`` and ``_3049_``) and M3 (shorts and spacing of ``_0156_``, ``_3040_``, ``_3725_``,
``_3917_``, ``_3922_``, ``u_pattern_table.rdata_hi[63]`` and the eco's clock leaf net ``eco_register_leaf_18_net``
against the VDD and VSS straps), where the route stage's database has 199 cells in 5 x 8 um. The fourteenth is on M3
at (123.0, 196.6) um between ``net7566`` and VSS, beside the flop that the eco moved four rows (it stood at 122.5,
195.5 um). The cause has not been read further: whether the eco's first pass put cells there, and why the same
violations come back in each round.

The eco's fast-corner hold checks, which are to show C-52 closed on the rerouted wires and to take the slew of the
last top, therefore did not run. Not run at this RTL: the finish, the top's sign-off, the own checks on its final
netlist, ``make handoff`` and the release run. The next step reads the violations on the database that the stage
wrote at its stop (``build/top/eco/opb_top.violations.odb``, not kept) and restarts the eco from the route stage's
database.
