Closure: the top on the views of the partition with the input hold margin
==========================================================================

``opb_top`` rebuilt from its floorplan with ``python3 flow/top/stages.py eco THREADS=8`` on the views of the partition
that passed its sign-off with a hold margin at its data inputs (:doc:`closure_part_input_hold`; ``build/part/views``),
with the flow of ``f7e0b95`` from the floorplan to the eco, then finish and views (``flow/top/stages.py views_top``).
A first start of the same build on the views written before that partition's second eco (``build/top_pih``) was
stopped in its detailed routing once the final views were written; its tree stage is quoted below where it differs.

Runs
----

Figures from each stage's log; "one-corner tables" are the stage's sessions of one mode and one corner, timed on the
extracted wires as the sign-off times them.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - tree (9 minutes)
     - hold repair at FF in func 464 cells (-46.1 ps on 129 endpoints before), in shift 605 cells; the top built on
       the signed-off partition's views before the margin had needed 2,805 cells in func (-46.1 ps on 869 endpoints);
       func setup at SS -7.4 ps on the four ``simd*_wb_grant`` inputs into the partitions (the first start: +9.4 ps,
       its port registers' mean 14 ps earlier at SS and its grant buffers ``BUFx6f``)
   * - global route
     - overflow 0 before and after each repair; setup at SS -46.2 ps on global route estimates after repair
   * - detailed route (48 minutes in all)
     - 0 violations
   * - route stage, one-corner tables
     - func SS setup -100.4 ps on one endpoint: a scan path of the chain crossing from ``part_op_pattern[56]`` to
       ``request_addr[9]/SI`` under the 900 ps crossing bound, 12 wire buffers long; FF hold -20.6 ps on 160 endpoints
       (-34.4 ps on 2,138 for the top on the signed-off partition's views); 95 pins over the slew limit at SS; the
       partitions' clock pins at 437.1 to 458.3 ps at SS (spread 21.2 ps)
   * - eco (39 minutes)
     - channel 0's group levelled with one delay buffer; 10 clock buffers; buffers beside ``scan_phase`` and
       ``test_mbist``; 87 buffers halfway along the wires over the slew limit; round 1 rerouted 307 nets with 0
       violations; the fast-corner check found 177 endpoints under 5 ps and inserted 222 buffers, and round 2 rerouted
       512 nets with 0 violations; three partition inputs were left (``u_part2/mc_feed_ready`` -3.2 ps,
       ``u_part0/simd_rd_valid`` -2.9 ps, ``u_part1/mc_feed_ready`` -2.4 ps), since the eco's own session, with both
       corners loaded, read 15 to 21 ps of setup there, which paid for no buffer
   * - finish, one-corner tables
     - func SS setup +4.6 ps, mbist SS +4.8 ps; FF hold -2.7 ps in func and -3.2 ps in mbist on those three pins;
       shift and capture met (FF hold +2.8 ps); 2 pins over the slew limit at SS (``eco_slew_449012/A`` 0.353 ns, the
       input of a halfway buffer, and ``wire7441/A`` 0.345 ns)

The eco's reroute converged for the first time at the top: the side strips held far fewer hold buffers, since the
partition now takes the read data's and result data's hold itself.

The first whole sign-off
------------------------

``signoff run signoff/opb_top.toml -j 7 --record --out build/signoff/top_final`` on ``build/top`` (the pending rows of
the earlier top still listed), 30 minutes. The verdict, as printed::

    SIGNOFF FAIL opb_top (not signed off): 22 passed; failed: gatesim, crossings, drc, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``drc`` and ``levels`` failed only since they passed under pending rows ("nothing fails under the pending row: remove
the row"): the top's DRC passes on its 258 drawn windows, with the cut pitch on each stacked supply connection (C-13),
and so do ``levels``, ``lvs``, ``routing``, ``ir``, ``equiv``, ``rtl``, ``bench``, ``coverage``, ``mutants``,
``power``, ``sdc``, ``exceptions`` and ``constrained``. The rest:

- ``crossings``: the chain ends (C-35); the configuration was mended, and ``crossings`` alone on the same database
  then passed, 15 of 15 (``--only crossings``).
- ``slack``: hold at FF on the three partition inputs the eco had left (-2.7 ps in func, -3.2 ps in mbist); setup met.
- ``electrical``: the two slew pins.
- ``clocks``: port registers at SS, ``u_clocking.g_reset_sync_part[1].u_reset_sync.stage2_q`` 48.5 ps after the mean
  (limit 47.2 ps), in func and mbist.
- ``gatesim``: the mbist run on the final netlist from the all-ones initial state (C-36, below).

The flow against the sign-off on this database, WNS in ps (the finish stage's one-corner tables; the flow does not
time TT):

.. list-table::
   :header-rows: 1

   * - mode
     - flow setup SS
     - sign-off setup SS (output)
     - sign-off setup TT
     - flow hold SS / FF
     - sign-off hold SS / TT / FF
   * - func
     - +4.6
     - +4.6 (+10.9)
     - +105.9
     - +29.2 / -2.7
     - +29.2 / +9.5 / -2.7
   * - mbist
     - +4.8
     - +4.8 (+9.6)
     - +105.9
     - +27.9 / -3.2
     - +27.9 / +10.9 / -3.2
   * - shift
     - +1,979.5
     - +1,979.5
     - +2,136.3
     - +36.2 / +2.8
     - +36.2 / +17.2 / +2.8
   * - capture
     - +549.9
     - +549.9
     - +651.9
     - +36.2 / +2.8
     - +36.2 / +17.2 / +2.8

The BIST gate simulation (C-36)
-------------------------------

The sign-off's ``gatesim`` failed ``final/test=mbist`` from the all-ones initial state (``+verilator+rand+reset+1``):
after the BIST results are unloaded by scan with ``test_mbist`` high, pattern entry 127 read ``f3b97fbf`` and
``c4cbfe37`` instead of zeros. The sign-off's compiled benches, run again by hand: the synthesis netlist passes from
zeros, from ones and from random states with seeds 5 to 12; the final netlist passes from zeros and from seven of
those eight seeds, and fails from seed 7. A copy of the final netlist's simulation, built with a write monitor added
to the table macro's model (``$display`` of each write to address 127), shows both table macros written at address
127 with ``c4cbfe37f3b97fbf`` at 7.081 us, while ``rst_core_n``, ``test_mode``, ``test_mbist`` and ``scan_en`` are all
low: in the core reset that starts the next run, the table's functional enables still follow registers that hold
scanned data, until the synchronous resets clear them. The RTL and the synthesis netlist have no scan path, so their
registers keep the march's end state. The fix, for the next RTL change: hold each macro's chip enable low while the
core reset is asserted, at both levels.

The eco again (``build/top2``)
------------------------------

The eco with the fast-corner check of ``92664f4`` (C-34: setup from one-mode sessions at SS, as few buffers as bring
hold to zero; slow wires split again in the round), from the same routed database in a copy of the build folder
(``build/top2``, stamps moved to its path), then finish and views: 52 minutes in all.

- Pass 1 as before; the fast-corner check gave ``u_part2/mc_feed_ready`` (-4.0 ps, setup 49.7 ps at SS),
  ``u_part0/simd_rd_valid`` (-3.1 ps, 54.2 ps) and ``u_part1/mc_feed_ready`` (-2.4 ps, 48.5 ps) one delay buffer
  each, 227 buffers in all; round 2 rerouted 536 nets with 0 violations.
- The last check: 3 endpoints between 1.6 and 4.8 ps, none under 0; 0 pins over the slew limit.
- The finish stage's one-corner tables: func SS +4.5 ps, mbist SS +3.3 ps, FF hold +2.2 ps (func) and +1.6 ps
  (mbist), shift and capture met, 0 pins over the slew limit.

The finished top (the finish stage's picture of ``build/top2``):

.. image:: closure_top_input_hold.png
   :width: 20%

The whole sign-off of ``build/top2``
------------------------------------

``signoff run signoff/opb_top.toml -j 7 -D top_build=build/top2 --record --out build/signoff/top2_final`` on the tree
of ``92664f4`` (the crossings entry mended, the pending rows of slack and electrical removed, rows for gatesim and
clocks kept), 32 minutes. The verdict, as printed::

    SIGNOFF OPEN opb_top (not signed off): 27 passed; open: gatesim, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes but two: ``gatesim`` (the mbist run on the final netlist, now from seeds 2 and 3 as well as from
ones; C-36) and ``clocks`` (port registers at SS in func and mbist: the partition 1 reset synchronizer's second
stage 48.7 ps after the mean, against 47.2 ps; 40.9 ps at TT, 34.6 ps at FF). ``slack``, ``electrical`` (worst slew at
SS 0.319 ns), ``crossings``, ``drc`` (258 windows drawn), ``lvs``, ``levels``, ``ir`` (1.12% VDD, 1.13% VSS at
the specification's macro power, limit 1.4%), ``routing`` and the rest pass.

The flow against the sign-off, WNS in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - flow setup SS
     - sign-off setup SS (output)
     - sign-off setup TT
     - flow hold SS / FF
     - sign-off hold SS / TT / FF
   * - func
     - +4.5
     - +4.5 (+11.1)
     - +105.6
     - +37.2 / +2.2
     - +37.2 / +19.7 / +2.2
   * - mbist
     - +3.3
     - +3.3 (+12.4)
     - +105.6
     - +37.2 / +1.6
     - +37.2 / +19.1 / +1.6
   * - shift
     - +1,979.5
     - +1,979.6
     - +2,136.4
     - +37.2 / +5.2
     - +37.2 / +19.7 / +5.2
   * - capture
     - +550.0
     - +550.0
     - +651.9
     - +37.2 / +5.2
     - +37.2 / +19.7 / +5.2

The worst setup at SS: ``scan_lockup_chain0_phase1/Q`` to ``u_spine_stage1.up_done[2]`` (+4.5 ps); the worst hold at
FF: ``simd2_rd_valid`` to ``u_part2/simd_rd_valid`` (+2.2 ps in func, +1.6 ps in mbist).

Own checks on the finished databases
------------------------------------

On ``build/top2/finish`` with the margin partition's final netlist and SPEF (``build/part/finish``):

- ``python3 scripts/scan_shift.py top`` (on ``build/top``, whose chains ``build/top2`` keeps): 4 top chains of 625
  flops with 12 lockup latches and 32 partition chains of 591 to 592 flops, each output following its random
  pattern after exactly as many shift edges as it has flops: PASS.
- ``python3 scripts/four_state.py --netlist`` (on ``build/top``): 28 control outputs known in all 1,313 samples: PASS.
- ``python3 scripts/flat_timing.py`` (top netlist and SPEF of ``build/top2``): FAIL. Setup at SS -28.7 ps in func
  (688 endpoints) and -26.8 ps in mbist (547); hold at FF +3.4 ps in func and mbist, -5.2 ps in shift and capture (6
  endpoints); flat timing takes up to 58.4 ps of hold from a partition endpoint (``u_part2/stage_wdata[201]``)
  against the partition timed alone. Which paths fail setup flat was not read.
- ``python3 scripts/targets.py`` (``build/top2``): FAIL on the flat port skew at SS, -45.5 to +49.1 ps about the mean
  (limit 47.2 ps; the first pass read up to +116.9 ps); SLVT share 0%, starting utilization 48.5%, edge ratio 1.401,
  channels 4.32 um pass.
- ``python3 scripts/ir_levels.py`` (``build/top2``, after ``python3 scripts/bumps.py build/top/pdn/opb_top.def`` for
  the feed points): FAIL before any figure. The workload simulation ran (window of 400 core cycles, 783 to 792 feed
  words a partition); the shift simulation stopped on the bench's interface checks (``test_mode changed 0.400 ns
  after an edge of clk_core``, ``clk_scan rose within 10 ns after test_mbist changed in test mode``), which the
  script's forces on the bench's clocks and test pins break. A change that stopped the clocks 20 ns before test mode
  and held ``test_mbist`` still drew ``clk_scan`` edges from the checks with ``clk_scan`` forced low, and was not
  kept.
