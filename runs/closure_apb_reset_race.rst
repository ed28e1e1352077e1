Core reset against a core register write (C-43)
===============================================

A write to a core register could end with ``apb_pslverr`` high and still be performed, when a short core reset fell
just before the write's setup phase. The APB side sees the core reset as CORE_RESET two to three APB edges after
``rst_core_n`` falls, so at the setup edge it still read 0 and the slave raised the request. The core's run flag rose
again about 16 ns after the pin fell, and its side of the crossing, which after a reset waited only to see the request
low, saw it low once, then took the request and performed the write. One APB edge later the slave saw CORE_RESET high
and ended the access with ``apb_pslverr``. BIST_PROGRAM0 then held the refused data instead of March C-.

Fix
---

The core's side of the crossing now waits after its reset until it has seen CORE_RESET rise and fall again, through a
new two-flop synchronizer on ``clk_core`` (``u_apb_core.u_apb_core_reset_sync``). While CORE_RESET is high the slave
raises no request and drops a raised one with ``apb_pslverr``, so a request seen after the fall was raised after the APB
side saw the reset clear. The crossing table of the interface stands as it was. The sign-off's crossing list names
``apb_core_reset`` as a synchronized signal.

Test
----

``core_reset_write_sweep`` in the ``reset_core`` run writes BIST_PROGRAM0, BIST_PROGRAM1, BIST_PROGRAM2, BIST_CTRL
(enables only) and word 1 of pattern 9, 130 times each, with a core reset of 0.4 to 7.9 ns that falls from one APB
cycle before the setup phase to two after it, in 0.25 ns steps offset by 0.05 ns for each target. After CORE_RESET
reads 0 each target is read back. A reset that falls before the setup edge must end the write with ``apb_pslverr`` and
leave the target as it was. A later reset may end it either way, and a register must then read its reset value, while
a pattern must hold the new data when the write ended without ``apb_pslverr``.

Results, Verilator with the sign-off's flags, the bench of this commit:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_core``
     - writes refused / performed / reset first
   * - before the fix (the RTL of ``045984b``)
     - BENCH FAIL, 86 errors
     - 600 / 50 / 400
   * - with the fix
     - pass
     - 600 / 50 / 400

All 86 failures ended with ``apb_pslverr`` high after the write had been performed, with resets 2.7 to 10.0 ns before
the setup phase and 0.4 to 6.8 ns long (18, 17, 18, 17 and 16 for the five targets). The first of them::

   BENCH FAIL: cycle 21950 time 20698000: write of 132bf03c to 030 with a 0.4 ns core reset at -9.97 ns from the
   setup phase, apb_pslverr 1: 030 reads 132bf03c, reset value 83100805
   BENCH FAIL: 86 errors in run reset_core

On the new RTL the sign-off's function checks of the top (``make function-top``) passed: design, bench (17 of 17),
coverage, and mutants with the four survivors listed in the README. A pattern write whose reset falls 14.7 to 20.0 ns
after the setup phase starts is performed and ends with ``apb_pslverr``, the table's third row. The seed changes the
data only, not the timing, so the counts repeat for every seed.

The sign-off's ``crossings`` check on the netlist of the top's route stage at this RTL (``signoff run
signoff/opb_top.toml --only crossings -D top_final=route``, flow of ``377051a``) passed, 15 of 15 items, with the new
synchronizer under the listed ``apb_core_reset`` entry. Its ``gatesim`` check on the same netlist (the bench's BIST
runs on the gates) passed, 24 of 24 items.

Not checked here: the top's finished layout and its whole sign-off at this RTL; see the README's status.
