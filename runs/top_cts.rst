Top scan chains and clock tree
==============================

``opb_top`` was taken from placement through scan and its clock tree in a development build, with the scripts of
commit ``821a4e7`` at four threads. The partition's timing views in this build were written from the partition's clock
tree checkpoint, not from a routed partition, so every figure below is an estimate that the routed views will move.
The last clock tree, route and finish runs were started by hand in OpenROAD with the runner's settings, because the
partition's own rerun removed the checkpoint from which the views had been written.

Scan
----

2,435 flops were swapped for ``SDFHx1`` and stitched into four chains, each starting in its own register group::

    scan: chain 0 (scan_in[32]) 1463 flops, phases 0 with 1463 flops, 0 lockup latches
    scan: chain 1 (scan_in[33]) 319 flops, phases 1 with 319 flops, 0 lockup latches
    scan: chain 2 (scan_in[34]) 327 flops, phases 2 to 3 with 296 and 31 flops, 1 lockup latches
    scan: chain 3 (scan_in[35]) 326 flops, phases 3 with 326 flops, 0 lockup latches
    scan: slack in ps, SS setup 1.6 (total 0.0) hold 23.1 (total 0.0), FF setup 197.7 (total 0.0) hold 3.0 (total 0.0)

Chain 0 holds every flop of register group 0, since a chain may leave its group only forward to the next phase, and
group 0 has 1,463 of the top's flops. Seven APB crossing flops stay out of the chains (``request_sync``,
``core_run_sync``, ``core_reset_q`` and others): they have an asynchronous set or reset, and the kit has no scan flop
with one. The scan shift simulation passed through all four chains and the 32 partition chains on this scan netlist
with the partition's clock tree netlist (``scripts/scan_shift.py``).

Clock tree
----------

Before balancing, the trunk reached the partitions' clock pins at 137, 216, 295 and 354 ps at SS, about 72 ps a
channel. The partition's view gives an insertion of 352 ps (its registers from 185 to 519 ps), so each channel's
group registers were delayed to the partition's pin plus that insertion, and the channels then levelled with one
another, with 56 ``BUFx2`` delay buffers in all::

    cts: channel 0 balanced, group 698.6 ps, partition 688.9 ps
    cts: channel 1 balanced, group 707.7 ps, partition 719.1 ps
    cts: channel 2 balanced, group 715.7 ps, partition 724.1 ps
    cts: channel 3 balanced, group 699.0 ps, partition 704.4 ps

The balance holds at SS only. The delay buffers and the partition's tree scale differently, and at FF the partitions
come about 90 ps after their groups (channel 0: group 354.5 ps, partition 446.1 ps). After repair, with hold into the
partitions' inputs left out of the repair:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS (ps)
     - -67.3 (148 endpoints, TNS -3,860)
     - +40.0
   * - hold WNS (ps)
     - +30.3
     - +10.0
   * - hold into the partitions' inputs (ps)
     - -77.3
     - -201.2 (3,186 endpoints)

The worst setup paths run from the partitions' write-back outputs to the west ports (``simd2_wb_data[18]``), and
follow from the partition view's own clock spread of 334 ps, within the partition's port budgets. Repairing hold into
the partitions' inputs stopped at ``[ERROR RSZ-0060] Max buffer count reached`` after 6,031 buffers with the worst
endpoint unchanged at -170.7 ps, so the stage now reports those endpoints and leaves them out of the repair.

Placement had pulled group 0's upward spine registers up to 250 um down the side strips, which spread group 0's
clock from 379 to 642 ps; ``place.tcl`` now moves every register outside its group's channel back into it after global
placement (135 registers), and the spread became 312 to 379 ps.

Route and finish
----------------

Global routing had not converged after 18 extra iterations (about two minutes each) and was stopped, so the top has
no routed database, GDS or parasitics from this pass. The finish stage was tried on the clock tree database: fill,
checks, the chain trace, DEF, both netlists and the GDS merge with the partition ran; extraction found no wires.

To find where it stalled, global routing was run again on the clock tree database with four extra iterations and
the congestion allowed (the stage's layers and adjustments, commit ``2522c7a``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              353839        171129           48.36%             5 /  2 / 48942
    M3              398017        299385           75.22%             2 / 10 / 132361
    M4              458490        110747           24.15%             3 /  1 / 2369
    M5              298235        105260           35.29%             1 /  4 / 12353
    M6              355496         46156           12.98%             2 /  1 / 634
    M7              299750         77726           25.93%             1 /  4 / 1940

Of the first 20,000 congested cells in its report, 18,964 have no capacity at all: the wires were pushed over the
partitions, which block M1 to M6. By x the overflow lies along the west and east edges (9,500 of it within 30 um of the
west edge and 18,000 within 47 um of the east edge, against 2,100 between them), and by y over the partitions, not in the top strip. Most of the nets are
the unnamed nets of the link ports' buffers. Each partition edge has about 1,040 link pins at 5.3 per um, and every one
of them passes through a buffer in the 4 um side strip, whose pins are on M1, so each link needs a via stack and an
M3 jog inside the strip; the strip has nowhere near the vertical tracks for that. The pattern broadcast and the BIST
program (``part_op_pattern``, ``part_bist_program``) are the next largest groups.

The side strips therefore cannot hold a buffer for every link port. The next pass has to take the links straight from
the die edge to the partition pins on their own tracks, without a buffer in the strip, or widen the strips, and either
change is an architecture change that needs its review (the port budgets of the partition include the top's buffer).

Not run: global route to the end, detailed route, extraction, timing on the routed partition's views, and hold
balancing at FF.

.. image:: top_cts.png
   :width: 150
