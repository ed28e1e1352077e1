Closure: the partition rebuilt with the flow timed as the sign-off
==================================================================

``opb_part`` was rebuilt from the first closure build's synthesis (the RTL of ``bd3778a``) with the flow of
``722ad32`` at twelve threads: ``python3 scripts/flow.py part route``. Only the floorplan onwards ran, since
``seq_run``'s new budget (C-16) is read from the floorplan on. The changes since the first closure build
(:doc:`closure_part_route`) were ``seq_run``'s budget of 200 ps, the extracted wires read back into the flow's mode
tables (C-9), leaf clusters of at most 30 um (C-17) and slew repair with the tree's margin at the route stage (C-18).

Placement to routing
--------------------

Placement met setup in every mode at SS (+0.9 ps after repair, from -52.3 ps on 619 endpoints) and scan stitched 4,733
flops into eight chains. The tree took 9 minutes::

    cts: SS setup -11.7 ps (total -106.5 ps), hold 41.0 ps (total 0.0 ps), registers clocked 259.3 to 325.5 ps, mean 290.5 ps
    cts: FF setup 133.0 ps (total 0.0 ps), hold 19.9 ps (total 0.0 ps), registers clocked 147.0 to 208.1 ps, mean 170.9 ps
    cts: SS port registers 2521, -26.8 to +32.8 ps from the mean 267.9 ps, 0 outside 40 ps
    cts: FF port registers 2521, -22.1 to +34.1 ps from the mean 158.5 ps, 0 outside 40 ps

Global routing ended without overflow (26.4% of the resource used). Repair at global route started from SS setup
-109.4 ps and hold -31.8 ps, inserted 173 buffers for 69 slew violations, resized 359 cells and added 8 hold buffers.
Detailed routing converged to 0 violations in eight iterations (15,230, 2,675, 2,303, 165, 19, 2, 2, 0), 417,901 um of
wire, and the whole route stage took 57 minutes, against 110 for the first closure build.

Flow against sign-off
---------------------

The route stage's tables now time each mode and corner in a session of its own on the extracted wires read back from a
SPEF. The sign-off ran on the same routed database (``signoff run signoff/opb_part.toml --only
slack,clocks,electrical -D part_final=route``, 41 minutes, ``clocks`` most of it). Worst slack in ps, flow / sign-off:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - -10.0 / -10.0
     - +22.8 / +22.8
     - +146.7 / +146.7
     - -16.3 / -16.3
   * - mbist
     - -10.0 / -10.0
     - +22.8 / +22.8
     - +146.7 / +146.7
     - -16.3 / -16.3
   * - shift
     - +3,006.0 / +3,006.0
     - +42.0 / +22.8
     - +3,229.3 / +3,229.3
     - +15.9 / -16.3
   * - capture
     - +3,698.5 / +3,698.5
     - +22.8 / +22.8
     - +3,830.4 / +3,830.4
     - -16.3 / -16.3

Both count 7 pins over the slew limit at SS. The functional modes and capture now agree to the tenth of a picosecond,
where the first closure build's tables read +73.9 ps against -12.4 ps: extraction alone annotates nothing to the timer,
so those tables had been timed on pin loads. Shift still differs. There ``scan_en`` holds every clock gate's test
enable at 1 by case analysis, and OpenSTA then passes no clock edge through the gate, so the flow's shift table leaves
the registers behind clock gates untimed (the kit's note on the ICG cell); the sign-off times them and finds the same
-16.3 ps path as in func (``simd_rd_last`` to ``u_input.last_q``). The flow's repair sessions read the flow SDC, where
``scan_en`` is free, so they do time those registers.

The eco session, with both corners loaded, read FF hold -8.1 ps on the same database, 8.2 ps better than the one-corner
sessions, so its hold margin was raised above that.

Clocks on the routed wires
--------------------------

The sign-off's clocks check failed in two ways that the tree's placement estimates had not shown::

    fail port_skew/func/SS/clk: 0.050075 ns (at most 0.04715), pattern[125]$_DFF_P_/CLK at 0.2157, mean 0.2658; 24 of 2507 port registers over
    fail slew/func/TT: 110.89 ps (at most 60), simd_wb_data[70]$_DFF_P_/CLK; 2 of 4733 pins over

The 24 early port registers are the ``pattern`` registers behind one clock gate, whose short branch the tree's estimate
put within 26.8 ps of the mean. The two slow clock pins are the only registers that the tree hung on branch nets above
the leaves (``clknet_3_5_0_clk_regs`` and ``clknet_3_6_0_clk_regs``), each at the end of a 60 um wire from a ``BUFx8``.
The smaller leaf clusters did not cause the first, and the first closure build had a slow pin of another kind (a leaf
of 43 um), so C-17 is fixed by the tree giving each register on a branch net a leaf buffer of its own (tried on a copy
of the scan database: the two registers found and buffered, the port registers still within 26.0 ps at SS), and the
eco delays a leaf's early port registers on the routed wires.

Eco
---

The first two eco runs stopped in legalization (DPL-0036): with every unchanged cell locked, three wire buffers of the
slew repair found no room beside the macro columns; with the cells within 5 um of a new one free, a flop among 259 new
hold buffers (at a 20 ps margin) found none. With every cell free, legalization moved cells on 4,792 nets, whose
incremental global route had not ended after 35 minutes, and the run was stopped.

The eco that decided (the eco script of ``25f9d15``, run on the routed database as the eco stage) mended the tree
first, then repaired with the cells within 10 um of a new one free and a hold margin of 12 ps::

    clock: simd_wb_data[70]$_DFF_P_/CLK on the branch net clknet_3_5_0_clk_regs gets a leaf buffer of its own
    clock: 12 port registers on clknet_4_9__leaf__19716_ more than 40 ps before the mean at SS get a delay buffer
    eco: 11 clock buffers inserted
    eco: pass 1, the repair changed 1236 nets
    eco: round 1 routed in 26.0 min, 5 steps, 0 violations
    eco: after pass 1, SS setup 5.3 ps (total 0.0 ps), hold 31.5 ps (total 0.0 ps)
    eco: after pass 1, FF setup 131.3 ps (total 0.0 ps), hold 8.2 ps (total 0.0 ps)

Two registers got leaf buffers and the nine leaves of the ``pattern`` registers' clock gate got delay buffers. The slew
repair inserted 63 buffers on 53 nets and the hold repair 25; legalization moved cells by 1,214 um in all. Since the
two-corner session saw no miss, no second pass ran. The finish stage's one-corner tables and the sign-off then read FF
hold -5.2 ps on three west inputs (``simd_rd_data[27]`` to ``in_data[27]``), 13.4 ps below the eco's own figure. The
eco now follows such a pass with another while its session reads FF hold under 10 ps (``8c651d7``); that version has
not run.

Flow against sign-off after the eco (finish stage's tables and ``signoff run --only slack -D part_final=eco``), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - +16.0 / +16.0
     - +14.0 / +14.0
     - +131.3 / +131.3
     - -5.2 / -5.2
   * - mbist
     - +16.0 / +16.0
     - +14.0 / +14.0
     - +147.8 / +147.8
     - -5.2 / -5.2
   * - shift
     - +3,005.6 / +3,005.6
     - +42.3 / +14.0
     - +3,229.1 / +3,229.1
     - +12.3 / -5.2
   * - capture
     - +3,685.9 / +3,685.9
     - +14.0 / +14.0
     - +3,815.6 / +3,815.6
     - -5.2 / -5.2

Finish and the whole sign-off
-----------------------------

The finish stage (5 minutes) filled the rows with 60,969 fill cells, streamed the GDS and wrote the netlists and the
SPEF; the views stage wrote the LEF and one timing view a corner (3 minutes). ``signoff run signoff/opb_part.toml -j 8
--record`` then ran whole on the finished database in 29 minutes: **SIGNOFF FAIL**, with slack and electrical open
under their pending rows and clocks failing only because its pending row had nothing left to excuse (the row is now
gone). Every other check passed:

.. list-table::
   :header-rows: 1

   * - check
     - first closure build, routed (:doc:`closure_part_route`)
     - rebuilt, finished
     - limit
   * - setup, func and mbist, SS
     - -39.1 ps
     - +16.0 ps
     - 0
   * - hold, every mode, FF
     - -7.3 ps (2 endpoints)
     - -5.2 ps (3 endpoints, ``simd_rd_data[27]`` to ``in_data[27]``)
     - 0
   * - port registers about the mean
     - within 47.2 ps
     - 39.5 ps at SS, 36.2 ps at TT, 37.6 ps at FF
     - 47.2 ps
   * - clock slew, TT
     - 106.6 ps on one pin
     - 52.5 ps
     - 60 ps
   * - slew, SS
     - 19 pins, worst 0.374 ns
     - 1 pin, 0.335 ns (``_37423_/B``)
     - 0.32 ns
   * - ir, VDD / VSS
     - 0.42% / 0.44%
     - 0.33% / 0.33%
     - 1.0%
   * - DRC, LVS, gate-level BIST runs, bench, coverage, mutants
     - not run
     - pass
     -

Other figures of the run: 22,892 cells at synthesis, 4,235.9 um2 of cells, 51.96% utilisation of the core at the
end, 421,368 um of wire, 32.76 mW (3.26 mW in the clock). The three hold misses are the eco's: its two-corner session
read +8.2 ps on them. The slew pin lies on a net that the eco's slew repair did not buffer.

What was not run: the eco version that follows such a pass with another (``8c651d7``), and a rebuild from the tree
with the tree's own fix for registers on branch nets (``25f9d15``), which ran only on a copy of the scan database. The
routed and eco databases are kept only in the build cache, so the figures above are the run's own.

.. image:: closure_part_rebuild.png
   :width: 300

The finished partition without the grid and fill: the six macros in two columns, the M6 buses across them, the permute
stages in the west band and the north edge's pins.

The scan shift simulation on the final netlist (``python3 scripts/scan_shift.py part --netlist
build/part/finish/opb_part.v --report build/part/finish/chains.txt``, Icarus) passed::

    scan-shift: opb_part: 8 chains of 591 to 592 flops, scan_in[0] to scan_in[7]
    scan-shift: part: PASS

A further pass, tried on a copy of the eco's output with the eco script of ``8c651d7`` at six threads (the effect of
the new rule for a second pass), inserted 6 slew buffers and 8 hold buffers, resized 22 cells and rerouted 94 nets in
24 minutes with 0 violations. Its session then read FF hold +12.0 ps but SS setup -28.7 ps (total -730.9 ps), from
+5.3 ps before it, and it began another pass on 119 setup endpoints, which had not ended when the session closed. So the
eco's passes do not yet converge on this database: the setup loss after rerouting so few nets is not yet explained,
and the next rebuild has to look at those paths before relying on a second pass.
