Scan in mbist soon after a core reset (C-47), and the top laid out again
=======================================================================

Every core register and table access could wait for ever after a scan that was entered in mbist soon after a core
reset and left back to mbist without a reset. Since C-43 the core's side of the APB crossing leaves WAIT_RESET only
once its ``clk_core`` copy of the APB side's CORE_RESET has shown it high. Test mode cleared that copy and the APB
side's own CORE_RESET synchronizer to 0, and the core reset hold and the run flag finish on the shift phases. When
``test_mode`` rose before the core's side had seen CORE_RESET high, CORE_RESET read 0 after the scan while the core's
side stayed in WAIT_RESET, so the APB side raised its request and waited in REQUEST for an acknowledge that never came.
Only the next core reset ended the access, with ``apb_pslverr``.

Fix
---

Test mode now sets both synchronizers (``u_apb_slave.u_core_reset_sync`` and ``u_apb_core.u_apb_core_reset_sync``)
instead of clearing them, so after test mode CORE_RESET reads high until the core's state has passed them. While the
core's side sees CORE_RESET high it goes to WAIT_CLEAR from every state and drops its acknowledge, so any state that
scan leaves there ends in that wait, and it reaches IDLE once CORE_RESET falls. After its own reset it still waits for
CORE_RESET to rise first, as C-43 asks.

Test
----

``mbist_scan_after_reset_sweep`` in the ``shift`` run makes 14 trials. Each applies a 5 ns core reset with
``test_mbist`` at 1, stops the clocks and raises ``test_mode`` and ``scan_en`` 5.8 to 25.0 ns after ``rst_core_n``
rises, shifts eight cycles with both resets high, and returns to mbist without a reset. Once APB_STATUS reads CORE_RESET
0 it reads BIST_PROGRAM0 (March C- word 0, 0x83100805), writes a random word and reads it back, each within 40 APB
cycles. A hung access is reported and ended by a core reset. The sweep stays out of the ``mbist`` run, which
``bist-gatesim`` also runs on the final netlist, where the chains really shift.

Results, Verilator with the bench of this commit:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``shift``
     - trials hung
   * - before the fix (``9342f7f``)
     - BENCH FAIL, 7 errors
     - 7 of 14 (``test_mode`` 7.5 to 16.0 ns after ``rst_core_n``)
   * - with the fix
     - pass
     - 0 of 14

The first failure on the old RTL::

   BENCH FAIL: cycle 8466 time 8056000: BIST_PROGRAM0 after a scan in mbist with test_mode raised 7.5 ns after
   rst_core_n: the read hung, apb_pready low for 40 APB cycles

The RTL from before C-43 passes the same sweep (0 of 14 hung). On the new RTL all twelve bench runs pass, among them
``reset_core`` with the write sweep of C-43 (650 writes, 600 refused, 50 performed). The sign-off's function checks of
the top (lock, design, bench, coverage, mutants) passed on the new RTL before the sweep was added, with the four
survivors listed in the README; the whole sign-off below runs them again with it.

On the final netlist
--------------------

The sign-off's ``gatesim`` check also runs every bench run on the top's final netlist, where the chains really shift.
There the sweep fails from every start: after the eight shift cycles the APB side's state register and its request
register hold scanned data. Synthesis encodes that state machine one-hot, so the scanned value can set several state
bits or none, and nothing but an APB reset brings it back. A debug copy of the bench that printed the state registers
of the netlist of the first layout below showed the APB side's state bits at ``11101`` and ``10011`` and the request
high after the scan, and then both sides holding one state each, with the request still high, for the whole access::

   BENCH FAIL: cycle 8059 time 7657000: BIST_PROGRAM0 after a scan in mbist with test_mode raised 5.8 ns after
   rst_core_n: the write hung, apb_pready low for 40 APB cycles

The RTL mend of this record covers the core's side only. The APB side must also leave test mode idle with its request
low (C-49), which needs another change of the top's RTL and another layout; it is open. On the final netlist the first
read of BIST_PROGRAM0 is not compared with March C-, since the chains loaded it (``20d396d``).

Layout
------

The top was laid out again from synthesis at this RTL with the flow of ``e57b5ef``: placement (195 s), scan (165 s),
tree (606 s), route (3,305 s) and eco (4,602 s). Two flow changes came with it. The eco gives the output ports a 20 ps
hold margin at FF in shift and capture (C-48), and it runs two rounds of its fast-corner hold check, because after one
round the finish read three spine result inputs of ``u_bist_control`` over the 320 ps slew limit at SS (346 to 417 ps)
and the sign-off's electrical check failed on them. A first eco with one round was run on the same route stage and
only read; its own checks gave the flat figures in the table below as well.

The route stage met its global route with overflow 0 and ended detailed routing with 0 violations. Its per-mode timing
on the routed wires read func SS setup -135.2 ps on 4 endpoints, all scan paths between the shift groups (the worst
from ``part_bist_program[46]`` to ``request_addr[2]``'s ``SI``, 600 um up the die through 13 repeaters). The eco's
halfway buffer on the slowest of those wires and its sizing repair met them::

   eco: routed, partition pins levelled, SS partition clock pins 480.3 467.8 472.5 476.7 ps, spread 12.5 ps
   eco: part_bist_program\[94\]$_DFF_P_ moved 3 rows and -15 sites
   eco: round 1 routed in 27.8 min, 5 steps, 0 violations
   eco: rerouted, partition pins levelled, SS partition clock pins 479.4 473.6 469.2 478.3 ps, spread 10.2 ps
   eco: fast-corner hold check 1 inserted 332 buffers and changed 496 nets
   eco: round 3 routed in 21.1 min, 5 steps, 0 violations
   eco: fast-corner hold check 2 inserted 0 buffers and changed 18 nets
   eco: round 4 routed in 10.4 min, 2 steps, 0 violations
   eco: no routing violations after 4 rounds

The fast-corner hold check put six to eight buffers on each ``apb_prdata`` output, ``apb_pready`` and ``apb_pslverr``,
where shift read -27.8 to -41.4 ps at FF on the views. The second round split the three slow wires, and its reroute
left another input of the same kind over the limit::

   finish: func SS setup 9.5 ps (total 0.0 ps, 0 failing), hold 11.3 ps, 1 pins over the slew limit, ...
     partition clock pins 478.7 474.4 468.8 477.8 ps (spread 10.0 ps)
   finish: func FF setup 164.9 ps, hold 3.8 ps, ... partition clock pins 330.8 334.0 331.0 330.6 ps (spread 3.4 ps)
   finish: shift FF setup 2153.7 ps, hold 5.0 ps, ... apb_prdata output hold 37.0 ps (0 failing)
   u_bist_control.part_result[36]$_DFF_P_/D  320.00  396.53  -76.53 (VIOLATED)

The top after its finish (the stage's picture):

.. image:: closure_mbist_scan_hang.png
   :width: 120

Sign-off
--------

``make signoff-top SIGNOFF_JOBS=8`` on the finished top (1,577 s)::

   FAIL  electrical   13 of 25 items passed
   FAIL  gatesim      23 of 24 items passed
   FAIL  levels       0 of 1 items passed
   SIGNOFF FAIL opb_top (not signed off): 26 passed; failed: gatesim, electrical, levels

The electrical items are the one slow input above, at every mode and corner (396.5 ps at SS). The ``gatesim`` item
is ``final/test=shift`` (C-49). ``levels`` failed because the partition's sign-off report predates the top's RTL
change. ``make signoff-part SIGNOFF_JOBS=8`` at this RTL then gave SIGNOFF PASS for the partition (28 passed), and
``signoff run signoff/opb_top.toml --only levels`` passed on the top after it. A whole run of the top's sign-off after
the pending rows were written, without ``--record``, ended ``SIGNOFF OPEN opb_top (not signed off): 28 passed; open:
gatesim, electrical``. Every other check passed, among them slack
(setup +9.5 ps at SS in func and mbist, hold +3.1 ps at FF in mbist), clocks (port skew of ``clk_core`` 21.2 ps at SS
against 47.15 ps), crossings, equiv, rtl, bench, coverage, mutants (the four survivors of the README), DRC, LVS,
routing and static IR (1.04% against 1.4%). Wire 325,698 um, power 144.1 mW.

Own checks
----------

``make -k -j 2 own-checks`` on the same databases and the partition's:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift-final``
     - pass: the partition's 8 and the top's 4 chains
   * - ``four-state-final``
     - pass: 28 control outputs known in all 1,313 samples
   * - ``bist-gatesim``
     - pass: mbist and mbist_faults at 0.943 ns
   * - ``flat-timing``
     - fails: setup at SS -17.5 ps in func (300 endpoints), -17.7 ps in mbist (310); hold met in every mode, +5.0 ps
       at FF in shift and capture
   * - ``targets``
     - pass: flat port skew of ``clk_core`` -37.8 to +45.2 ps at SS and -37.2 to +42.6 ps at FF about the mean
   * - ``ir-levels``
     - pass: workload sum 1.219% VDD, 1.168% VSS (limit 2.4%); scan shift sum 0.366% VDD

Flat figures against those listed before the RTL of C-43 and those of the top of ``runs/closure_top_reset_race.rst``:

.. list-table::
   :header-rows: 1

   * - item
     - before C-43
     - ``3b7d081``
     - first eco, one hold round
     - this top
   * - flat setup at SS, func
     - -28.7 ps, 688 endpoints
     - -27.8 ps, 595
     - -20.5 ps, 559
     - -17.5 ps, 300
   * - flat setup at SS, mbist
     - -26.8 ps, 547
     - -28.4 ps, 639
     - -20.2 ps, 530
     - -17.7 ps, 310
   * - flat hold at FF, shift and capture
     - -5.2 ps, 6
     - -6.2 ps, 15
     - +5.0 ps
     - +5.0 ps
   * - flat port skew of ``clk_core`` at FF
     - met
     - -37.3 to +47.6 ps
     - -37.2 to +42.7 ps
     - -37.2 to +42.6 ps

The eco of ``d475508`` (C-46) on the databases of ``3b7d081``, which kept the RTL before C-47, was finished and
checked too: ``targets`` passed there (-42.6 to +46.1 ps at SS, -39.0 to +45.9 ps at FF) while flat setup read -30.1
ps in func and -29.0 ps in mbist and flat hold -6.2 ps, the apb outputs of C-48.

Not run on these databases: ``make handoff``, ``signoff run --release``.
