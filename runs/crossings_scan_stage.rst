The top's crossing entries on its scan-stage netlist, and each BIST element's address order
==========================================================================================

Two items of the sign-off that no CI check reached at ``c4514d9``: the top's ``crossings`` check, which needs a netlist
of the laid-out design, and a BIST engine fault that no bench run showed.

Crossings
---------

The top's ``crossings`` check at ``c4514d9`` failed on three items in func and mbist: two crossings from
``u_clocking.rst_apb_stage_n`` (``clk_apb``) into ``u_apb_core.u_request_sync`` (``clk_core``) had no entry, and the
reset entry that named ``u_clocking.u_reset_sync_apb.stage2_q`` matched no crossing. The last stage of the APB reset
synchronizer drives ``rst_apb_stage_n`` with nothing between, and synthesis names the flop after that net
(``u_clocking.rst_apb_stage_n$_DFF_PN0_`` in ``build/top/synth/opb_top.v``). ``0764f9b`` names the register by that net,
for func and mbist; in shift and capture it is held clear and ``rst_apb_n`` drives the APB reset.

Runs, all of ``signoff run signoff/opb_top.toml --only crossings`` with ``-D top_build=build/flow/xing``, on partition
views that the top's views stage wrote from the partition's scan stage at SS, TT and FF. The top's stages of that build
ran with ``THREADS=4``; CI's (``make crossings-top``) run at the settings' twelve.

.. list-table::
   :header-rows: 1

   * - netlist
     - entry
     - result
   * - top floorplan (synthesis netlist, chains not stitched)
     - ``c4514d9``
     - FAIL, 11 of 15: the three items above, and the ``scan_out`` entry matching no crossing, since no register drives
       ``scan_out`` before the chains are stitched
   * - top scan stage
     - ``c4514d9``
     - FAIL, 12 of 15: the three items above
   * - top scan stage
     - ``0764f9b``
     - PASS, 15 of 15
   * - partition scan stage (``signoff/opb_part.toml``, ``-D part_final=scan``)
     - (the partition lists none)
     - PASS

::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_clocking.rst_apb_stage_n (clk_apb) to
       u_apb_core.u_request_sync.stage1_q (clk_core).
   fail reset/u_clocking.u_reset_sync_apb.stage2_q: u_clocking.u_reset_sync_apb.stage2_q: matches no crossing that an
       earlier entry has not taken

The two crossings in each mode end on ``u_apb_core.u_request_sync.stage1_q`` and ``u_apb_core.request_sync`` (the
second stage, named after its output net), as ``crossings/crossings.tsv`` lists them. So the check needs stitched
chains, and ``make ci`` now runs it on both levels' scan stages (``98ce3f2``). No final netlist of the current RTL
exists (``closure_top_relayout``), so the check has not run on one; the scan stage's netlist differs from it by the
tree, the repairs and the eco's cells.

BIST address order
------------------

With line 92 of ``rtl/common/opb_bist_engine.sv`` (``down_q <= next_field_q[0];``) removed, each element runs in the
first element's order. Every bench program whose later elements caught two or more failing addresses of one macro ran
them in that order, so every run passed. ``db35ed1`` adds to the ``mbist_faults`` run two programs whose elements
alternate (down w0; up r0 w1; down r1, and up w1; down r1 w0; up r0) on all five engines with the run's planted faults,
and reads every BIST_RESULT. Partition 2's ``u_stage_lo`` (stuck at 1 at 5, 20 and 63) fails in the up element and the
table's ``u_table_hi`` (stuck at 0 at 0, 64 and 127) in the down element; the run holds the bench model to their
hand-worked results, ``00071405`` and ``0007407f``.

``signoff/opb_top.toml`` plants the fault (``tests/cases/faults/bist_engine_order_kept.patch``) and requires the
``mbist_faults`` run to fail. ``signoff run signoff/opb_top.toml --only faults``: PASS, the clean bench passed and the
fault was caught::

   caught by bench:run/test=mbist_faults: BENCH FAIL: cycle 19859 time 29126000: APB read of 02c gave 00070c15,
   expected 0007150c (mask 0007ffff)

(partition 0's ``u_bank_q_lo``, stuck at 1 at 12 and 21, read in the mutant's down order). ``signoff run --only bench``
on the new bench: 17 of 17 items, all twelve runs pass, 93 s at four jobs.

Gate-level runs of the new bench
--------------------------------

``signoff run signoff/opb_top.toml --only gatesim`` on the same build (``-D top_final=scan``, so the scan stage's
netlist stands in for the final one; the partitions are simulated from their RTL): all twelve runs pass on the
synthesis netlist and on the scan-stage netlist, each from the three random starts and from all ones (24 of 24 items,
258 s at four jobs). Among them are ``mbist_faults`` with the order test, and ``shift``, which hung on the final
netlist of C-49 and whose assertion on table macro accesses in a core reset failed on the scan-stage netlist of C-51. The one failed item is the pending row ``opb_top:gatesim:final/test=shift``, under which nothing failed on this
stand-in; the row stays, since no final netlist of the current RTL exists.

The partition with the new bench
--------------------------------

The build folder was empty at the start of this run, so the partition was built again from its RTL (``make
views-part``, flow settings unchanged) and signed off whole with the bench of ``db35ed1``: ``signoff run
signoff/opb_part.toml -j 8``, SIGNOFF PASS, 29 passed (``bench``, ``gatesim`` 24 of 24, ``mutants``, ``crossings`` among
them), setup +14.7 ps at SS and hold +7.9 ps at FF, the figures of ``runs/signoff.csv`` (``record`` 18 of 18).
