Own checks on the development databases
=======================================

The project's own checks were brought up on the databases that existed before either level was routed: the
partition's scan and clock tree checkpoints, netlists written from them, the top's scan and clock tree databases of
the development build in :doc:`top_cts`, and parasitics estimated from placement or none. Their final inputs (both
levels' routed netlists and SPEF) did not exist yet, so no figure here is a sign-off figure. The scripts are those of
commit ``2522c7a``; each run was made while it was written, and the self-tests again after the shared code was folded
into ``scripts/netlist_sim.py`` and ``flow/common/ir_drop.tcl``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - inputs
     - result
     - self-test
   * - scan shift, partition (Icarus)
     - clock tree netlist
     - PASS, 8 chains of 591 to 592 flops, 1 min 05 s
     - PASS, 8 cases in both simulators
   * - scan shift, top (Verilator)
     - top scan netlist, partition clock tree netlist
     - PASS, 4 chains of 319 to 1,463 flops with 1 lockup latch, and the 32 partition chains, 4 min 06 s
     - as above
   * - four-state reset
     - top scan and partition scan netlists
     - PASS, 1 min 39 s
     - PASS, a run without the core reset fails
   * - BIST gate simulation
     - top scan netlist, partition clock tree netlist in all four copies
     - ``mbist`` PASS (8,323 cycles), ``mbist_faults`` PASS (10,949 cycles)
     - PASS, an inverted read bit of bank Q is reported by the BIST status
   * - flat timing
     - synthesized netlists, no parasitics
     - ran in 11.5 min for four modes at SS and FF; slacks not meaningful without the top's clock tree
     - PASS, three cases fail as labelled
   * - targets
     - partition clock tree, top placement
     - SLVT 0% at both levels, starting utilization 48.5%, edge ratio 1.401, channels 4.32 um; skew at the port
       registers fails without the top's clock tree
     - FAIL: the design without the case already fails skew, so the case cannot be shown to be the cause
   * - static IR
     - partition clock tree, top placement, parasitics from placement
     - see below
     - PASS, shares of 0.01% fail on every row

The drop at measured power, with the specification's macro figures added to the cells' power from the bench's
activity at the typical corner:

.. list-table::
   :header-rows: 1

   * - case
     - level and power
     - worst VDD drop
     - share
   * - workload
     - ``opb_part``, 50.8 mW
     - 0.503%
     - 0.5%
   * - workload
     - ``opb_top``, 212 mW
     - 2.96%
     - 1.9%
   * - shift
     - ``opb_part``, 38.3 mW
     - 0.21%
     - 0.5%
   * - shift
     - ``opb_top``, 154 mW
     - 1.11%
     - 1.9%

Findings
--------

- The scan enable tree's buffers and nets had the same names, which the SPEF reader takes for a buffer's pin and which
  Icarus and Yosys refuse in a netlist. The nets are now named apart (``flow/common/fanout.tcl``), as are the top's
  delay buffers' nets.
- All six partition macros have their chip enable toggling during scan shift, because random fill reaches the
  registers that drive it and nothing holds it off in test mode. In the shift case they count as active, at 6 mW
  each (36 of the partition's 38.3 mW), where the specification expects idle macros at 0.2 mW. Holding the enables
  off while ``scan_en`` is high needs an RTL change, which is not made in this pass.
- The partition's workload drop sits at its share, and the top's exceeds its share by half, on this unrouted top
  grid. The weak spots were five cells in the top strip at y 806.5 um (20.7 mV) and channel rows at y 396 and 594 um
  (about 11 mV).
- The top's chain 0 holds 1,463 flops against 319 to 327 in the others, set by the register grouping; it sets the
  top's shift time.

Not run: every check on the final routed netlists and parasitics.
