Closure: the partition's eco removes buffer chains, SIGNOFF PASS
==================================================================

Why
---

The partition with the input hold margin (:doc:`closure_part_input_hold`) passed its sign-off with only +2.3 ps of
setup at SS, on ``simd_wb_grant`` to the write-back assembly registers. That path ran through three ``BUFx3`` in a
row, each driving only the next (``rebuffer16259``, ``rebuffer6277``, ``place5433``: 70 ps at SS), with 85.6 ps of hold
at FF at their outputs; ``repair_timing`` had left them. The top built on that partition's views met setup at SS on
the four ``simd*_wb_grant`` inputs by +4.6 ps after its eco, having read -7.4 ps after its tree and -29.6 ps in its
eco's two-corner session (:doc:`closure_top_input_hold`, C-33).

What changed
------------

The eco (branch ``unchain``, ``b29f6e8`` and ``b13ab74``): on the worst path of each endpoint under the setup margin at
SS, a buffer that another buffer drives alone is removed where the hold slack at its output, the worst over the
corners, is at least ``ECO_UNCHAIN_HOLD_PS`` (50 ps in the partition; 0, off, at the top). The removal runs ahead of
the incremental global route, with the wires of the nets around each buffer destroyed first: the first try removed
them inside it and stopped on the merged net (GRT-0703, no segment reaches the pin).

Runs
----

In a worktree of the branch, from the input hold partition's routed database (the build folder copied, its stamps
moved to the worktree's path, so that only the eco and what follows reran): ``python3 scripts/flow.py part views
THREADS=12``.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (stage logs)
   * - eco, first try
     - removed nine buffers, then stopped on GRT-0703 inside the incremental global route
   * - eco (``b13ab74``)
     - nine buffers removed from chains (``rebuffer6277`` and ``place5433`` of the grant path, and seven placement
       buffers, ``place4687`` to ``place4746``), each with 87.1 to 125.8 ps of hold at its output; pass 1
       rerouted 356 nets with 0 violations; the eco's session then read SS setup +0.4 ps (-10.0 ps at the same point
       without the removal); the fast-corner check found 0 endpoints under 5 ps and two pins over the slew limit,
       which ``BUFx4f`` beside their gate mended (C-32); 0 violations after 2 rounds
   * - finish, one-corner tables
     - func SS +15.1 ps, mbist SS +14.7 ps; FF hold +7.9 ps; shift and capture met; 0 pins over the slew limit
   * - sign-off (``signoff run signoff/opb_part.toml -j 6 -D part_build=... --out build/signoff/part_unchain``)
     - **SIGNOFF PASS**, 29 passed

The verdict, as printed::

    SIGNOFF PASS opb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The flow against the sign-off, WNS in ps (setup at SS including output setup, hold at FF):

.. list-table::
   :header-rows: 1

   * - mode
     - flow setup SS
     - sign-off setup SS
     - flow hold FF
     - sign-off hold FF
   * - func
     - +15.1
     - +15.1 (``simd_rd_ready`` output +15.1, grant path +15.5)
     - +7.9
     - +7.9
   * - mbist
     - +14.7
     - +14.7 (BIST pattern to ``u_stage_hi.u_macro/wd_in``)
     - +7.9
     - +7.9

Other sign-off figures: port registers within 38.8 ps of the mean at SS (34.5 at TT, 35.8 at FF); clock slew at TT
51.7 ps; slew at SS 0.299 ns worst; IR 0.33% VDD, 0.31% VSS; cell area 4,393.4 um2; 33.2 mW.

The views it gives the top (ps): the setup arc of ``simd_wb_grant`` at SS 148.5 against 166.1 in the input hold
partition's view; the hold arcs at FF unchanged (``simd_wb_grant`` 72.7 and 72.8, ``simd_rd_valid`` 79.3 and 80.1,
``mc_feed_ready`` 71.9 and 71.9). No top has been built on these views: the top of this session
(:doc:`closure_top_input_hold`) was built on the input hold partition's.
