The top at the current RTL: the port budgets' reference chosen on wires, and a clean route with the strap blockages
====================================================================================================================

The top's layout at the current RTL (the fixes of C-49 and C-50 in ``5607e65``, of C-51 in ``27da4b9``) on a new
machine, whose build folder started empty. Twelve threads at every stage.

The partition, built again
--------------------------

``make views-part`` built the partition from its RTL (route 2,184 s, finish 133 s, views 82 s), and
``make signoff-part SIGNOFF_JOBS=3`` gave **SIGNOFF PASS** (28 checks) with the figures of ``runs/signoff.csv``
unchanged: setup +14.7 ps at SS, hold +7.9 ps at FF, 52,270 endpoints timed.

The port budgets' reference on wires (C-54, ``7e1cfd5`` and ``c941ef7``)
------------------------------------------------------------------------

The sign-off's SDC helper (``at_mean_arrival``) picks the port budgets' reference register when the SDC is read, on
the timing that the session has then; the sign-off reads its SPEF first. Every top session that times the ports after
the tree now has its wires before that choice: a session on placement or global-route estimates reads its constraints
as before the tree, propagates the clocks, estimates, and reads them again with the tree; the eco, the finish, the
routed mode sessions and the top's views read the extracted wires ahead of the constraints. The mode reports name the
chosen registers.

The first change (``7e1cfd5``) estimated with the clocks still ideal, and the estimate leaves an ideal clock's nets
without wires. On the tree database, at SS in func (a probe session doing what the mode sessions did)::

   clocks ideal for the estimate:  clk_core mean 311.0 ps, reference table_pattern[106] (late 764.0 ps once the
                                   clock wires are estimated)
   clocks propagated first:        clk_core mean 641.5 ps, reference part_bist_program[218]
   clk_core registers' mid arrivals at SS, 50 ps bins: 68 at 550, 1,630 at 600, 619 at 650, 128 at 700 ps

so that tree stage read func setup -59.6 ps at SS (36 endpoints, ``u_part1/simd_wb_grant`` the worst, its launch
counted from 764.0 ps). ``c941ef7`` propagates the clocks between the two readings.

The layout (flow of ``c941ef7``)
--------------------------------

``make route-top``; placement and scan ran again, since every stage reads ``flow/top/common.tcl``:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - placement
     - 178
     - func setup +1.8 ps at SS, hold -1.4 ps at FF (8 endpoints, repaired later), 2 pins over the slew limit
   * - scan
     - 142
     -
   * - tree
     - 529
     - partition clock pins 0.9 ps apart at SS (430.3 and 429.4 ps) and 0.8 ps at FF; before the hold repair func
       setup +10.2 ps and mbist +8.2 ps at SS; after it hold +18.9 ps at SS and +10.0 ps at FF in every mode
   * - route
     - 2,903
     - global route overflow 0; on its wires, before repair, setup -77.1 ps at SS (41 endpoints, the session holds
       both corners, so its reference is chosen for both at once); after repair -1.2 ps (one endpoint), 58 cells
       resized, 9 buffers, 55 slew buffers and 218 hold buffers. Detailed routing: **0 violations**

Detailed routing, iteration by iteration (minutes of wall time)::

   iteration   0      1      2      3    4    5    6    7    8    9    10   11   12   13   14   15   16
   violations  5,517  1,489  1,152  273  192  64   35   25   25   7    6    6    1    1    1    1    0
   minutes     11.4   12.2   2.5    2.4  2.1  1.5  1.5  0.8  0.9  4.4  0.2  0.2  1.9  0.1  0.5  0.1  0.4

43 minutes in all, against the 10,800 s time-out of the layout without the blockages, which ended its ninth iteration
with 143 violations under the gap's strap pairs (runs/closure_top_gap_straps.rst).

On the extracted wires, one corner and one mode a session (the stage's mode sessions)::

   func   SS setup -25.1 ps (4 endpoints, table_word[1] to acknowledge_rdata[6] inside the top strip),
          66 pins over the slew limit; FF hold -10.2 ps (118 endpoints)
   mbist  SS setup -25.1 ps (4); FF hold -10.7 ps (133)
   shift, capture  FF hold -27.4 ps (30, apb_prdata output hold among them)
   partition clock pins 490.9, 498.4, 504.3 and 487.2 ps at SS (17.1 ps apart), 15.2 ps apart at FF
   port budget references: clk_core u_sequencer.input_entry_q[7], clk_apb apb_prdata[3]

The eco (``make eco-top``, 3,284 s)
-----------------------------------

The eco opened the routed top with its wires extracted ahead of the constraints. In order:

- On the routed wires its own session (both corners) read setup -25.1 ps at SS and hold -12.9 ps at FF, with no
  router violations to take over. It buffered two bare ports (``scan_phase``, ``test_mbist``).
- Partition clock pins 490.9, 498.4, 504.3 and 487.2 ps at SS (17.1 ps apart) and 15.2 ps apart at FF: partitions 1
  and 2 got the low-Vt master of their clock muxes (C-52), which left the pins 10.4 ps apart at SS and 8.0 ps at FF
  in its estimate. The channels' register groups were levelled (one delay buffer, channel 0), 147 clock buffers in
  all, four cells resized for setup in mbist, and 62 buffers halfway along wires over the slew limit.
- Round 1 rerouted 1,093 nets in 25.1 minutes with 0 violations; after it SS setup -6.4 ps, FF hold -6.9 ps, the
  partition clock pins 5.6 ps apart at SS and 12.2 ps at FF.
- The fast-corner hold check, one corner and one mode a session: check 1 found 161 endpoints under 5 ps and 5 pins
  over the slew limit, and inserted 267 buffers (the inputs of ``u_part2`` and ``u_part1`` ``simd_rd_data``, the
  ``apb_prdata`` outputs, the table's ``pending_wdata_q`` among them) and 5 halfway buffers; round 2 rerouted 584
  nets in 15.8 minutes with 0 violations. Check 2: 25 endpoints and one slew pin, 24 buffers, round 3 rerouted 70
  nets in 7.7 minutes with 0 violations. Check 3: one endpoint under 5 ps that needed no buffer, no pin over the
  slew limit.
- Every reroute ended with **0 violations**, so the moves of ``7e9ee2c`` were not needed; they ran in no round.
- Its own session read, at the end, setup -15.4 ps at SS (``simd1_rd_valid`` into ``u_part1``, through a hold
  buffer of check 1; that session chooses one reference for both corners) and hold +5.2 ps at FF.

The finish (``make finish-top``, 184 s)
---------------------------------------

One corner and one mode a session on the final database's extracted wires::

   func     SS setup +12.3 ps   FF hold +5.2 ps   partition clock pins 482.5 to 488.0 ps at SS (5.5 ps apart)
   mbist    SS setup +13.4 ps   FF hold +5.0 ps
   shift    SS setup +1,928.5   FF hold +5.2 ps
   capture  SS setup +520.6     FF hold +5.2 ps   (apb_prdata output hold +20.2 ps at FF)
   no pin over the slew limit at either corner

.. image:: closure_top_port_reference.png
   :width: 110
   :alt: The finished top: the top strip with the two table macros above the four partitions

The finished top (the finish stage's picture, the power grid hidden).

Sign-off (``make signoff-top SIGNOFF_JOBS=8``)
----------------------------------------------

A first run stopped at three checks whose only failure was a pending row under which nothing fails any more
(``gatesim`` ``final/test=shift``, ``electrical`` ``slew/*``, ``slack``); those rows were removed and the sign-off run
again from the start, beside ``make -k -j 2 own-checks`` and a CI dry run. Of the second run:

- pass: lock, placement, size, structure, design, grid, bench, parasitics, electrical (25 items), slack (96 items,
  hold at the partitions' inputs at FF included), corners, crossings (15 items, on the final netlist), equiv, lvs,
  routing, coverage, power, rtl, macros, gatesim (24 items: ``shift`` with its C-47 and C-50 sweeps and ``mbist``
  with its C-51 resets on the final netlist), ir, exceptions, constrained, sdc, mutants.
- fail, ``clocks`` (39 of 44 items): clock pin slew at TT 97.5 ps against 60 ps in every mode
  (``u_sequencer.descriptor_q[2][10]``, 107 pins over), and port skew at SS in func 48.6 ps against 47.15 ps
  (``u_sequencer.input_valid_q`` at 647.4 ps against a mean of 696.0 ps, one of 48 port registers).
- ``drc`` passed (258 of the die's 1,290 windows drawn), ``levels`` and ``goals`` passed; the verdict was **SIGNOFF
  FAIL** on ``clocks`` alone (29 checks passed), with setup +12.3 ps and hold +5.0 ps in the sign-off's figures
  (``runs/signoff.csv``, written by the run).

The clock misses are new (C-55). The registers lie in the top strip's register group (``clk_group0_regs``). Read on
the tree stage's and the finish's databases: ``clkbuf_leaf_1_clk_group0_regs`` (29 sinks at the tree) and
``clkbuf_leaf_2_clk_group0_regs`` (17) stand at x = 2.9 um, the die's west edge, while their registers lie at
x = 19 to 29 um; ``clkbuf_leaf_22_clk_group0_regs`` stood at (66.1, 850.8) um, the die's top edge, with
``u_sequencer.taken[1]`` at (42.4, 803.3) um among its 32 sinks, which the eco moved to a buffer of its own
(``eco_clock_far_56``). The tree stage's own report gave the clock pin slew up to 100.5 ps at SS, and the route stage's 156.0 ps at SS.

The whole tree of that group on the tree stage's database (each buffer's place and its sinks' extent)::

   root clkbuf_0 at (73.8, 850.5) um; its four branch buffers at y = 850.8 to 851.0 um
   9 of 30 leaf buffers at x = 2.9 um (the die's west edge), sinks from x = 0.1 to 71.9 um
   11 leaf buffers at x = 143.3 to 144.7 um (the east edge), sinks from x = 81.4 to 146.5 um
   9 leaf buffers in the die's top row (y = 850.5 to 851.0 um), sinks down to y = 791.6 um
   clkbuf_leaf_1: 28 sinks over x = 2.7 to 71.9 um; clkbuf_leaf_22: 31 sinks over y = 791.9 to 850.2 um
     (the cluster diameter is 30 um)

So the legalization found no free site for the tree's buffers inside the strip and pushed them to its edges. The
strip also holds the six blockages of C-53, about 11 um of its width, and the last finished top, without them,
passed ``clocks``; that the blockages took the room is a guess that no run has tried.

Own checks (``make -k -j 2 own-checks``)
----------------------------------------

- pass: ``scan-shift-final`` (36 chains shifted), ``four-state-final``, ``bist-gatesim`` (mbist and mbist_faults at
  0.943 ns; its self-test saw a planted fault fail), ``ir-levels`` (workload 1.257% VDD and 1.162% VSS summed over
  the levels, shift 0.497%).
- fail, ``flat-timing``: setup at SS -21.9 ps in func (446 endpoints, total -1,871.3 ps) and -22.6 ps in mbist (516);
  hold passes in every mode, the least +1.9 ps at FF in func and mbist. The failing paths were not read.
- fail, ``targets``: its self-test stops, since the design itself fails the flat port skew, so ``scripts/targets.py``
  was run alone: flat port skew in func -59.5 to +44.5 ps at SS about a mean of 755.7 ps (limit 47.2 ps), -37.5 to
  +45.6 ps at FF (passes); every other target passes.

Not run
-------

``make handoff``, ``signoff run --release`` and release 1.0; a full sign-off run with the rows of C-55 in the pending
list. The ``clocks`` check alone was run with them (``signoff run signoff/opb_top.toml --only clocks``): SIGNOFF
PARTIAL with ``clocks`` open, so both rows match its failures.
