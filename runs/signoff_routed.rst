Sign-off of the routed partition
================================

``signoff run signoff/opb_part.toml -j 4 --record`` was run whole, in every mode, on the partition's finished
database from commit ``d36037c`` (:doc:`part_route`): the routed and eco'd layout, its GDS with the kit's cells, and the
final netlist. It took 51 minutes.

First run
---------

The pending list still held the rows written for the clock tree database, and nine of them no longer failed::

    SIGNOFF FAIL opb_part (not signed off): 14 passed; failed: routing, power, drc, lvs, corners, parasitics, sdc,
      constrained, exceptions; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
      goals, faults, record

Each failed check in that line failed only with ``nothing fails under the pending row``: the routing, DRC (on 56 of
the die's 280 windows, as the sign-off draws them), LVS (metal and vias traced to the cells' pins, since the kit has no
LVS deck), parasitics, corners, power and constraint checks pass on the routed partition. So do the bench's gate
simulation of every run on the final netlist, equivalence and the RTL comparison, structure (with the program word's
bits 5 to 7 listed as unread), crossings, coverage and mutants. The stale rows were removed and four rows rewritten
with the figures below.

What fails
----------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - cause
   * - slack, func and mbist, setup at SS
     - -12.5 ps, 46 endpoints, TNS -106 ps
     - 0
     - ``simd_wb_grant`` to the write-back data registers. The flow's own extraction gave +8.1 ps on the same path.
   * - slack, shift, setup at SS, TT, FF
     - -473, -228, -108 ps
     - 0
     - ``test_mbist`` to the macros' write data through the BIST muxes. The flow times only the functional
       constraints, so nothing repaired the select tree against the 1 ns that shift mode leaves it.
   * - clocks, port registers
     - 50.8 ps at SS, 58.7 at TT, 66.4 at FF from the mean (418 registers at FF)
     - 47.2 ps
     - The ``simd_wb_data`` registers sit late on the tree (``simd_wb_data[367]`` at 238.5 ps against a mean of
       172.1 ps at FF), as the review found (FP-1).
   * - electrical, slew
     - 0.361 ns at SS on 63 pins, 0.357 ns at FF at two clock leaf buffers' inputs
     - 0.32 ns
     - Not yet traced. The flow repairs slew on its own wire estimate, and the clock nets are not repaired.
   * - ir, workload
     - 1.25% VDD, 1.34% VSS
     - 0.5%
     - Worst among the clock buffers in the channel (97.6, 148.8 um) on the 5.4 um M5 and M6 mesh, fed at the
       partition's 36 M6 pin shapes. The project's own check had read 0.503% on the clock tree database (FP-3).

Power at the sign-off's activity is 33.7 mW. Hold is met in every mode (+6.2 ps). The figures are recorded in
``runs/signoff.csv``.

Rework tried
------------

A rework of the clock tree and the channel's grid was tried at the clock tree stage, and is not in the flow yet. A tree
built without obstruction awareness kept every port register within the window at FF, since the tree builder had put
the west edge's buffers in the channel, but one register landed 64.7 ps early at SS, so the stage's new window check
failed. M5 straps at 2.7 um over the channel took the project's own drop estimate on the clock tree database from
0.83% to 0.35%. Neither was routed.

Second run
----------

With the pending list brought up to date, the run was repeated whole with ``--record``::

    SIGNOFF OPEN opb_part (not signed off): 23 passed; open: ir, slack, clocks, electrical; not applicable: frozen,
      antenna, rebuilt, levels, goals, faults, record

Every check passes except the four in the table above, whose rows in ``signoff/pending`` carry their figures. The
partition is not signed off.

The top on its clock tree database
----------------------------------

The top's route had not finished, so ``signoff run signoff/opb_top.toml -D top_final=cts -j 3`` was run whole on the
top's clock tree database from its own build (``build/top``, commit of this record's row in the run table), with the
routed partition's LEF, Liberty views and GDS. Its netlist could now be read, which the development build's could
not::

    SIGNOFF FAIL opb_top (not signed off): 10 passed; failed: gatesim, equiv, rtl, record; open: structure,
      crossings, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
      exceptions, levels; not applicable: frozen, antenna, rebuilt, faults

Gate simulation of every bench run (the top's clock tree netlist with the partition's final netlist in each copy),
equivalence and the RTL comparison pass, and their pending rows were stale. ``record`` failed because the top's cell
area (2,346.7 um2) differs from the figure recorded from the development build (2,498.3 um2); the run after it records
the new figures. Structure listed the lockup latch and three unread APB inputs (``apb_paddr[1:0]`` and
``apb_penable``), which are now allowed with their reasons. The crossing check found a fault of the top's own
configuration: synthesis merged the core reset synchronizer with partition 0's, so five crossings into ``clk_apb``
match no entry by name, and two scan outputs take the APB request address without a qualifier. That row stays open.
Every layout and parasitic check is open, since there are no routed wires.

With the stale rows removed and the new rows written, the run was repeated with ``--record``::

    SIGNOFF OPEN opb_top (not signed off): 14 passed; open: crossings, routing, power, ir, drc, lvs, corners,
      parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels; not applicable: frozen, antenna,
      rebuilt, faults, record

Structure now passes with the lockup latch and the three APB inputs listed. ``levels`` stayed open because the
partition's second run was still going. A third run of the top, after the partition's had ended, gave the same verdict
and figures, with ``levels`` open because the partition's own report says OPEN.
