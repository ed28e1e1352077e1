The APB side after scan (C-49, C-50), and the top laid out again
================================================================

Two faults of the APB crossing after a scan in mbist remained in the top of :doc:`closure_mbist_scan_hang`.

- C-49: on the final netlist, where the chains really shift, the APB side's state register (one-hot after synthesis)
  and its request register kept the values that scan loaded, and only ``rst_apb_n`` cleared them. Every trial of the
  ``shift`` run's C-47 sweep then hung, and the sign-off's ``gatesim`` failed on ``final/test=shift``.
- C-50: test mode set the APB side's copy of the core's run flag to 1. When test mode ended before the run flag had
  risen, CORE_RESET fell for two ``clk_apb`` edges and rose again when the real flag reached the copy. A core register
  write that started in the first APB cycle after an APB reset could be performed by the core and still end with
  ``apb_pslverr``.

Fix
---

RTL of ``5607e65``:

- Test mode also clears the two stages of the APB reset synchronizer (``u_clocking.u_reset_sync_apb``), while the pin
  still drives the APB reset in shift and capture. The APB side is therefore reset for two ``clk_apb`` edges after
  ``test_mode`` falls, as by ``rst_apb_n``, and leaves in IDLE with the request low. Its registers stay in the chains.
- The run flag's copy (``u_apb_slave.u_run_sync``) is cleared in test mode instead of set, so after test mode
  CORE_RESET stays high until the run flag has been seen high.
- The top's run flag, once set, stays set until a core reset. Scan can load it high with its count below 11, and it
  would then fall at the next core edge and CORE_RESET could fall and rise again.

Test
----

``scan_exit_write_sweep`` in the ``shift`` run (``add4253``) makes 48 trials of the sequence of C-50: a 5 ns core reset
in mbist, the clocks stopped 0.6 to 4.4 ns after ``rst_core_n`` rises, ``test_mode`` and ``clk_scan`` 3 to 8 ns apart,
6 to 8 shift cycles, ``rst_apb_n`` asserted before ``test_mode`` falls and released 0 to 10.9 ns into the first APB
cycle, then a BIST_PROGRAM0 write in the first APB cycle after that reset. APB_STATUS is polled until CORE_RESET reads
0 and the register is read back. A write that ends with ``apb_pslverr`` must not have been performed, one that ends
without it must have been, and CORE_RESET must never read 0 and then 1 again. It was written from the interface by an
engineer who did not write the RTL.

Verilator, RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``shift``
     - C-50 sweep
   * - before the fix (``daa1ff8``)
     - BENCH FAIL, 6 errors (seeds 1 to 6)
     - 6 of 48 trials: the write refused with ``apb_pslverr`` yet performed, each with the release at the clocks'
       first edge
   * - with the fix (``5607e65``)
     - pass
     - 0 of 48; all 48 writes refused, since the run flag has not risen by then

::

   BENCH FAIL: cycle 13663 time 13156000: write after scan, stop 0.60, test_mode 3.00, clk_scan 3.00, release 0.00 ns,
   6 cycles: the write of 60a38bea ended with apb_pslverr and BIST_PROGRAM0 reads 60a38bea

All twelve bench runs pass on the new RTL. On the RTL every write of the sweep is refused, so its check of a performed
write is reached only on netlists, where scan can load the run flag high.

On a netlist with chains
------------------------

RTL simulation has no chains, so the fix of C-49 was first tried on the netlist of this top's scan stage (chains
stitched, before the tree), in a Verilator build of the bench made for this record outside the project's checks: the
partitions in RTL, the kit's cells from its Liberty, the same bench flags as the sign-off's ``gatesim``. The ``shift``
run from three seeds:

::

   scan in mbist after a core reset, test_mode raised 5.8 to 25.0 ns after rst_core_n: 0 of 14 hung
   core write after scan in mbist: 48 trials, 44 ended with apb_pslverr, 4 performed, 31 failed
   BENCH FAIL: cycle 7863 time 7472000: 2 table macro accesses while rst_core_n was low, the first in
   opb_tb.dut.u_pattern_table.u_table_hi.u_macro

No access hung, and on the netlist, where scan can load the run flag high, the C-50 sweep reaches both outcomes. All
40 failures of each seed are the bench's assertion that no table macro is enabled while ``rst_core_n`` is low, after
the first core edge. Scan loads the table's BIST engine running, and each trial's core reset then meets a running
engine. A copy of the bench with a run that resets the core during a table BIST showed the same on the RTL (C-51,
open): the engine's enable is a register, and its reset, the run flag, falls only at the first edge, so both macros
are enabled at the second. Gating the engine's enables with the run flag cleared it there, with all twelve runs
passing. The gate was then committed with a bench run of its own (below); the stopped layout is of the RTL before it.

C-51 in the RTL
---------------

``27da4b9`` gates the table engine's enables with the run flag, which the core reset clears at its first edge; test
mode leaves the flag alone, so an engine loaded by scan still runs from the first edge after it. Gating them with the
pin registers' enable, which test mode clears, was tried in the copy of the bench and dropped: an engine paused by
test mode with the clocks stopped lost its first operation after it and reported a false failure at table address
107.

``core_reset_table_bist_sweep`` in the ``mbist`` run (``3c83dca``, written from the interface by an engineer who did
not write the RTL, ports only) starts the table engine alone, waits 300 cycles and asserts ``rst_core_n`` 0.02, 0.2,
0.45, 0.7 and 0.92 ns after a core edge; the bench's assertion on table macro accesses in a core reset judges each
trial. On the RTL of ``653b79b`` the ``mbist`` run fails in all five::

   BENCH FAIL: cycle 13366 time 12649000: 2 table macro accesses while rst_core_n was low, the first in
   opb_tb.dut.u_pattern_table.u_table_hi.u_macro
   BENCH FAIL: 5 errors in run mbist

On the RTL of ``27da4b9`` all twelve runs pass.

Placement
---------

The first placement of this RTL failed. The second global placement, which places the logic again around the
registers held in their channels, flung cells across the die (wire length ten times the first placement's) and
stalled at 20% overflow, the design repair found 3,816 long wires and inserted 25,397 repeaters, and legalization
failed::

   [WARNING GPL-0999] Revert to iter: 1208 overflow: 0.156 HPWL: 2537120887
   [INFO RSZ-0038] Inserted 25397 buffers in 4812 nets.
   flow: place failed (exit status 1; the tool reported an error: [ERROR DPL-0036] Detailed placement failed.; ...)

The held registers fill the channels' bins, so the density target cannot be met there. Scratch runs of the stage on the
same synthesis:

.. list-table::
   :header-rows: 1

   * - second global placement
     - threads
     - result
   * - as before
     - 12 (two runs)
     - diverged, 3,816 long wires in the run that reached the repair
   * - stop at 20% overflow
     - 7
     - 1,204 repeaters
   * - from the legal first placement, stop at 20%
     - 7; 12 (two runs)
     - 982 repeaters at 7; at 12 wire length ten times, 3,919 long wires
   * - initial placement only (committed, ``19fe44d``)
     - 6; 12
     - 998 repeaters at 6; 979 at 12, setup +1.7 ps at SS after the stage's repair

The committed stage runs the conjugate-gradient initial placement alone for the second pass, which puts the logic at
the wire length's minimum for the registers' places and leaves the spreading to the legalization, and stops the first
global placement at 15% overflow, since at 12 threads it bounced between 14 and 19% and went back to a snapshot at
20%.

Layout, stopped in the eco
--------------------------

From that placement: scan (166 s), tree (698 s; partition clock pins 0.8 ps apart at SS, func setup +6.9 ps) and route
(4,007 s; global route overflow 0, 0 violations after detailed routing, func setup -151.1 ps at SS on scan paths
between the shift groups). The eco ran its pass and its first reroute (56.8 minutes, 57 steps, 0 violations) and the
round of the levels' edits, and had started the reroute of its first fast-corner hold check when the session's time
ran out, and it was stopped::

   eco: after the edits on the rerouted wires, SS setup 6.8 ps (total 0.0 ps), hold 14.8 ps (total 0.0 ps)
   eco: after the edits on the rerouted wires, FF setup 147.0 ps (total 0.0 ps), hold -7.7 ps (total -119.6 ps)
   eco: fast-corner hold check 1, 496 endpoints under 5 ps, 7 pins over the slew limit
   eco: u_part2/simd_rd_valid hold -17.0 ps at FF left, since setup 45.0 ps at SS pays for no 3 buffers
   eco: u_part1/simd_rd_valid hold -15.3 ps at FF left, since setup 44.2 ps at SS pays for no 2 buffers
   eco: u_part2/mc_feed_ready hold -12.7 ps at FF left, since setup 42.8 ps at SS pays for no 2 buffers
   eco: fast-corner hold check 1 inserted 719 buffers and changed 1348 nets

Ten partition inputs were left under the hold margin at FF, four of them at -10.7 to -17.0 ps, because their setup at
SS could not pay for the buffers, and the partition clock pins came 14.9 ps apart at SS after the eco levelled them on
the rerouted wires, against 10.2 ps on the top of :doc:`closure_mbist_scan_hang`. This placement is therefore not yet
known to close; it has to be judged at the end of its eco before it is kept. The third round of the hold check
(``ECO_FAST_HOLD_ROUNDS = 3``), which is to take the slew that the second round's reroute leaves, did not run.

Not run at this RTL: the top's finish, its sign-off, the own checks on its final netlist, ``make handoff`` and the
release run. The partition's whole sign-off at the RTL of ``5607e65`` (``make signoff-part SIGNOFF_JOBS=3``) gave
SIGNOFF PASS, 28 checks passed, setup +14.7 ps at SS and hold +7.9 ps at FF, as before, and again at the RTL of
``27da4b9`` with the bench of ``3c83dca`` (``SIGNOFF_JOBS=6``, SIGNOFF PASS, 28 passed). The top's function checks
(``make function-top``) passed at the RTL of ``5607e65`` and again at ``27da4b9`` with the bench of ``3c83dca``:
lock, design, bench (17 items), coverage and mutants, with the four survivors of the README.
