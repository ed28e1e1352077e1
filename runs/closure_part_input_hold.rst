Closure: the partition with a hold margin at its data inputs, SIGNOFF PASS
===========================================================================

Why
---

The top rebuilt on the signed-off partition's views (:doc:`closure_top_rebuild`) missed hold at FF by up to 34.4 ps on
2,138 of the partitions' input pins, 2,071 of them read data (``simd_rd_data``) and result data (``mc_res_data``).
The top cannot buffer them: its repair puts the buffers beside the pins, in the side strips, which already held 3,394
hold buffers and 4,119 port buffers, and its eco's reroute did not converge (C-31). This run moves that repair into the
partition: its flow asks for 30 ps more hold at those inputs than the top's budget gives, so that the partition's
timing views carry smaller hold arcs there.

What changed
------------

- ``SDC_INPUT_HOLD_MARGIN_PS`` = 30 (``flow/part/backend.mk``): the flow's sessions read it as
  ``::input_hold_margin_ps`` (``read_constraints`` in ``flow/common/kit.tcl``), and ``sdc/opb_part/functional_ports.tcl``
  then sets a minimum input delay of -30 ps on ``simd_rd_data*`` and ``mc_res_data*``. The sign-off and the views
  leave it unset and read the budget itself (minimum input delay 0).
- ``CTS_HOLD_MAX_BUFFER_PCT`` = 60: the tree's hold repair had stopped on the resizer's buffer limit (RSZ-0060) after
  6,121 buffers, with -9.9 ps left.
- The eco (``f7e0b95``): a net over the slew limit behind a logic gate gets a ``BUFx4f`` beside the gate. The first
  sign-off of this partition failed on two pins that the eco had seen and left (below).

Runs
----

Built with ``python3 scripts/flow.py part views THREADS=12`` in a worktree of the branch ``part-input-hold``, whose flow
equals ``main`` at ``f7e0b95`` (merged there at ``6c52644``): synth to route with the flow of ``77391e7``, the eco,
finish and views again with that of ``f7e0b95`` (the eco's change is its only difference). Stage figures are from each
stage's log.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - tree
     - 7,695 hold buffers (+4.3% cell area), against 5,617 in the signed-off partition's tree stage; setup at SS in the
       session with both corners -64.5 ps (signed-off build -12.2 ps), mostly the BIST's write data to the macros
       (``u_bist.pattern_even_q`` to ``u_stage_hi.u_macro/wd_in``), whose placement buffers drive longer wires
   * - route (25 minutes)
     - 0 violations; one corner and one mode a session with the sign-off's constraints: func SS +4.3 ps, mbist SS
       -6.7 ps, FF hold -11.2 ps, 6 pins over the slew limit at SS
   * - eco, first (``77391e7``)
     - converged; two pins left over the slew limit (``hold17047/A`` 0.335 ns behind the ``OAI21x1`` ``_28392_``,
       which ``strengthen_slew_drivers`` then left, since it resized buffers only)
   * - sign-off of that eco (``signoff run ... -j 6 --out build/signoff/part_pih``, no record)
     - **SIGNOFF FAIL**: setup +2.2 ps and hold +7.7 ps met, electrical failed on those two pins in every mode at SS,
       and ``record`` on cell area and wire length against the figures of the earlier signed-off partition
   * - eco, again (``f7e0b95``, 32 minutes)
     - passes 1 and 2 as before, then ``BUFx4f_ASAP7_75t_L behind _28392_``; round 3 rerouted 7 nets with 0
       violations; the fast-corner check then found 0 endpoints under 5 ps and 0 pins over the slew limit
   * - finish, views (3 and 1.5 minutes)
     - one timing view a corner, each in a session of its own
   * - sign-off (``signoff run signoff/opb_part.toml -j 5 --record --out build/signoff/part_final``, 22 minutes)
     - **SIGNOFF PASS**

The verdict, as printed::

    SIGNOFF PASS opb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow against the sign-off
-----------------------------

The flow: the finish stage's sessions, one mode and one corner a session (``build/part/finish/finish.log``); the flow
does not time TT. The sign-off: its ``slack`` check. WNS in ps; setup includes output setup.

.. list-table::
   :header-rows: 1

   * - mode
     - flow setup SS
     - sign-off setup SS (output setup)
     - sign-off setup TT
     - flow hold SS / FF
     - sign-off hold SS / TT / FF
   * - func
     - +2.3
     - +2.3 (+15.1)
     - +92.1
     - +13.9 / +7.5
     - +13.9 / +11.6 / +7.5
   * - mbist
     - +2.3
     - +2.3 (+28.5)
     - +105.3
     - +13.9 / +7.5
     - +13.9 / +11.6 / +7.5
   * - shift
     - +2,990.8
     - +2,990.8 (output)
     - +3,134.0
     - +43.7 / +13.8
     - +13.9 / +11.6 / +7.5
   * - capture
     - +3,688.6
     - +3,688.6 (output)
     - +3,773.4
     - +13.9 / +7.5
     - +13.9 / +11.6 / +7.5

In shift the sign-off's hold figure is the worst of its hold and output hold checks, the flow's the worst of the
session; both are met. The finish stage's session with both corners loaded read SS setup -15.1 ps, as before (C-9:
with both corners loaded the port budgets' reference register is chosen for both at once); the one-corner sessions
equal the sign-off.

The sign-off's figures
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, SS, func and mbist
     - +2.3 ps (``simd_wb_grant`` to ``u_result_path.u_writeback.assembly[152]``); the signed-off partition before
       this change read +17.2 ps
   * - hold, SS / TT / FF
     - +13.9 / +11.6 / +7.5 ps (at FF ``simd_rd_last`` to ``u_input.last_q``)
   * - port registers about the mean (limit 47.2 ps)
     - 38.9 ps at SS, 34.9 ps at TT, 36.2 ps at FF; 0 of 2,507 over
   * - clock slew at TT (limit 60 ps)
     - 51.8 ps
   * - slew at SS (limit 0.32 ns)
     - 0.299 ns worst (``place5247/A``), 0 pins over
   * - static IR at the specification's macro power (limit 1.0%)
     - 0.33% VDD, 0.31% VSS
   * - DRC
     - 0 judged markers on the 56 windows drawn (25,692 markers in 12 rules that stock blocks break too, not judged)
   * - LVS, equivalence, bench, coverage, mutants, gate-level BIST runs
     - pass (two mutants survive, the ones listed in the README)
   * - cells, area, power
     - 22,892 cells at synthesis; die 27,094 um2; cell area 4,396.9 um2 (+4.2%); 33.2 mW

What the top gets
-----------------

Hold arcs of the FF view (``build/part/views/opb_part_FF.lib``, ps) against the signed-off partition's view before this
change:

.. list-table::
   :header-rows: 1

   * - pin
     - this view
     - before
   * - ``simd_rd_data[392]``
     - 61.3
     - 102.1
   * - ``mc_res_data[79]``
     - 25.9
     - 84.9
   * - ``simd_rd_valid``
     - 80.1
     - 83.5
   * - ``simd_wb_grant``
     - 72.8
     - 78.4

The cost is setup: the worst path, from the write-back grant input, keeps only 2.3 ps at SS, against 17.2 ps before.

Own check on the final netlist
------------------------------

``python3 scripts/scan_shift.py part`` on this partition's final netlist: eight chains of 591 to 592 flops, each
output following its random pattern after exactly as many shift edges as it has flops: PASS. The other own checks
need the finished top.

The finished partition (the finish stage's picture, halved):

.. image:: closure_part_input_hold.png
   :width: 60%
