Own checks on the final netlists
================================

``make -k own-checks`` (``signoff.mk``) at commit ``bd80088``, on the partition's final database, netlist and SPEF of
:doc:`part_rebuild` and the top's of :doc:`top_pass2`. Each check ran its self-test first. The target ``targets``
stopped at its self-test, and ``ir-levels`` at the top's planned-power estimate (``make ir-top``) that make runs
ahead of it; both were then run by hand, as below. ``ir-levels`` now waits only for the bump map (``make bumps-top``),
since the estimate is no part of the sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - self-test
   * - scan shift (``scan_shift.py``), partition in Icarus, top with four partitions in Verilator
     - PASS: the partition's 8 chains of 591 to 592 flops; the top's 4 chains of 319 to 1,463 flops with one lockup
       latch, and the 32 partition chains through the top's ports, each chain's length equal to its flop count
     - PASS
   * - four-state reset (``four_state.py --netlist``, Icarus)
     - PASS: 28 control outputs known in all 1,313 samples
     - PASS: the run without a core reset fails with 25 unknown outputs
   * - BIST at speed (``gatesim.py``, Verilator, no delays)
     - PASS: ``mbist`` (8,323 core cycles) and ``mbist_faults`` (10,949)
     - PASS: an inverted read bit of a bank Q macro is reported
   * - flat timing (``flat_timing.py``, sta, both final netlists and SPEF)
     - FAIL: see the table below
     - PASS: three cases fail as labelled
   * - targets (``targets.py``)
     - FAIL: port skew in flat timing, func SS -86.2 to +88.8 ps and func FF -68.7 to +116.9 ps about the mean,
       against 47.2; shift SS clk_shift3 -563.8 ps against 500. SLVT share 0% at both levels, starting
       utilization 48.5%, edge ratio 1.401, channels 4.32 um pass
     - FAIL: the case with a late partition clock fails port skew, but the design fails it without the case too, so
       the self-test cannot show the check failing on that input alone
   * - static IR at measured power (``ir_levels.py``)
     - FAIL in the workload case, met in scan shift; the table below
     - PASS: all 12 rows miss the shares of ``tests/cases/ir/tight_share.toml``

The top's planned-power estimate on its placed grid (``make ir-top``, 262 mW) read 2.32% on VDD and 2.44% on VSS
against the 1.9% share and failed; the sign-off's ir check at the measured power of the routed top passed (1.30% and
1.39%, :doc:`top_pass2`).

Flat timing
-----------

::

       mode  corner  setup WNS   setup TNS  failing  hold WNS  hold TNS  failing  inside  alone  taken  most taken
    -------  ------  ---------  ----------  -------  --------  --------  -------  ------  -----  -----  ----------
       func      SS     -222.3    -91712.2     3174       5.6       0.0        0     5.6   20.7   15.1        45.2
       func      FF          -           -        -     -28.3   -1699.1      494   -28.3    6.2   34.6        54.9
      mbist      SS     -222.3    -85780.1     3005       7.9       0.0        0     7.9   20.7   12.8        42.9
      mbist      FF          -           -        -     -19.3   -1163.2      408   -19.3    6.2   25.6        53.7
      shift      SS    -1123.1  -3901145.7     6856    -265.3  -13500.4      133    48.4   47.5   -0.8       278.2
      shift      FF          -           -        -    -221.4  -12941.0      194     6.2    6.2    0.0       161.7
    capture      SS      304.1         0.0        0    -265.3  -13500.4      133    21.1   20.7   -0.4        19.1
    capture      FF          -           -        -    -221.4  -12941.0      194     6.2    6.2    0.0        28.1

``inside`` is the hold WNS of the partitions' endpoints in the flat design, ``alone`` the same endpoints in the
partition timed alone, ``taken`` what flat timing takes from that WNS and ``most taken`` the most it takes from one
endpoint. Flat timing takes 34.6 ps of hold inside the partitions at FF in func (most 54.9 ps, at
``u_part3/tile_fed``), against 4 to 6 ps seen on other blocks. The likely cause, not yet traced path by path, is the clock spread at the
registers on both sides of the partitions' pins, -68.7 to +116.9 ps about their mean at FF (targets above), where
each partition's budgets assume registers at the mean. Setup in func at SS fails on 3,174
endpoints flat against 19 in the sign-off, which times the partitions by their Liberty views. Shift at SS fails by
1,123 ps, led by ``test_mbist`` to the macros' write data, which the partition alone misses by 473 ps.

Static IR at measured power
---------------------------

Activity from Verilator runs of both final netlists (zero delay), the cells' power from ``report_power`` at TT, each
active 64 x 256 macro at 6 mW and 128 x 64 at 3 mW, the top fed at its 104 VDD and 100 VSS bump feed points::

    case      level               rail  power mW  worst drop mV  drop %  share %  result  worst at
    workload  opb_part (u_part0)  VDD   57.41     9.100          1.300   0.5      MISSED  clkbuf_3_6_0_clk_regs
    workload  opb_top             VDD   240.89    15.446         2.207   1.9      MISSED  u_part3
    workload  sum                 VDD             24.546         3.507   2.4      MISSED
    workload  opb_part (u_part0)  VSS   57.41     9.660          1.380   0.5      MISSED  FILLER_262_1783
    workload  opb_top             VSS   240.89    16.300         2.329   1.9      MISSED  u_part2
    workload  sum                 VSS             25.960         3.709   2.4      MISSED
    shift     opb_part (u_part0)  VDD   38.98     1.422          0.203   0.5      met     u_bank_q_hi.u_macro
    shift     opb_top             VDD   163.67    10.530         1.504   1.9      met     u_part3
    shift     sum                 VDD             11.952         1.707   2.4      met
    shift     opb_part (u_part0)  VSS   38.98     1.411          0.202   0.5      met     u_bank_q_lo.u_macro
    shift     opb_top             VSS   163.67    11.030         1.576   1.9      met     u_part0
    shift     sum                 VSS             12.441         1.777   2.4      met

The sign-off's ir check on the top passed at 146.6 mW (1.30% and 1.39%): it takes the macros' power from their Liberty
views, where this check gives each active macro the specification's 6 mW, which brings the top to 240.9 mW. In shift
all six macros of each partition count as active, since their chip enables toggle in shift (known weakness).
