Closure: the clean build of the folded flow, and the top's first eco at the current RTL
========================================================================================

The second clean build at the RTL of C-36: a fresh clone of the repository with an empty build folder (a link to an
empty folder under /var/cache), started at ``7c91862`` (the folded flow) as ``make -k signoff``. The partition got
**SIGNOFF PASS** again; the top stopped at the end of its detailed routing on one violation, so neither the top's
sign-off nor the own checks ran in it. The top's eco was then run by hand on the route stage's database,
outside the flow's stamps (below).

How it ran
----------

The targets of ``make -k signoff`` were started one by one, as in ``runs/closure_clean_rebuild.rst``:

1. At ``7c91862``: ``make -k views-part``, and ``make -k synth-top`` beside it.
2. While the partition was routing, the clone was advanced to ``9310f95`` and then ``f8cac2a`` (an eco change and its
   revert: the eco script's content at ``f8cac2a`` is that of ``7c91862``), before the partition's eco stage read
   it.
3. ``make -k signoff-part`` beside ``make -k signoff-top`` at ``f8cac2a``. The top's make was stopped when its route
   stage started, the clone advanced to ``f316b4a`` (the route stage's slew margin, ``runs/closure_top_eco_split.rst``),
   and ``make -k signoff-top`` started again: the top's stages up to the tree were up to date.
4. During the top's routing the clone was advanced to ``4fd360e`` (the eco's fast-corner check with output ports).
   ``make -k views-part`` then reran the partition's eco, whose script had changed: its database came out byte for
   byte the same, so finish and views were up to date, and ``make -k signoff-part`` ran again.
5. After the top's route stage had stopped, the clone was advanced to ``b82a224`` (the route stage's hand-off of a
   few violations to the eco); no stage of the flow ran there.

Partition
---------

Stage times (twelve threads, beside the scratch runs of ``runs/closure_top_eco_split.rst`` and a CI run, so longer
than in the first clean build): synthesis 11 s, floorplan 7 s, grid 46 s, placement 333 s, scan 141 s, tree 373 s,
route 2,188 s, eco 1,295 s (1,630 s in the rerun), finish 136 s, views 75 s. The databases of every stage, the
netlists and the three Liberty views and the LEF are byte for byte those of the first clean build
(``runs/closure_clean_rebuild.rst``), so the folding changed nothing in the partition; only the GDS differs, in its
header.

``signoff run signoff/opb_part.toml -j 4 --record`` (``make signoff-part``), at ``f8cac2a``::

    SIGNOFF PASS opb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures: setup +14.7 ps at SS, hold +7.9 ps at FF, cells 21,045, die 27,094 um2, power 33.2 mW, bench 15 of 15 with
tile latency 7 cycles and feed and result rates of 100%. ``lock`` is not applicable only because the clone stands
where the comparison's own folder is not found; ``signoff lock`` in the working repository passes.

The second run at ``4fd360e``, after the partition's eco had run again, read the same: ``SIGNOFF PASS opb_part: 27
passed``, with the same figures.

Top
---

Stage times: floorplan 6 s, grid 73 s, placement 213 s, scan 129 s, tree 632 s, route about 80 minutes. The
placement differs from the scratch runs' (no port buffer had to leave the top strip, against 106 there); the chains
are 4 of 625 flops with 3 lockup latches each.

- Tree stage, func: setup +8.6 ps at SS, hold +10.0 ps at FF, no pin over the slew limit, on placement estimates.
- Route stage: global route overflow 0 after the first route and both repairs; the design repair with the 10% slew
  margin; setup -4.9 ps at SS (4 endpoints), hold +5.0 ps at FF, 19 pins over the slew limit on the global route's
  estimate. Detailed routing ended its 64 iterations with one violation::

      violation type: Metal Spacing
        srcs: inst:u_pattern_table.u_table_lo.u_macro net:u_pattern_table.rdata_lo\[44\]
        bbox = (61.9720, 815.4360) - (61.9870, 815.4540) on Layer M2

  and the stage stopped, since the top's route stage then stopped on any violation
  (``route failed (exit status 1; no opb_top.odb written)``). ``b82a224`` lets up to ten go to the eco, whose first
  round reroutes the nets of the router's violations, as the partition's route stage already does.

The top after its tree stage (the stage's own picture; the route stage draws none and the later stages have no
database of the flow):

.. image:: closure_clean_top_cts.png
   :width: 15%

The top's eco by hand
---------------------

The eco of ``4fd360e`` was started by hand (through the flow's settings, outside its stamps, eight threads) on the
route stage's ``opb_top.violations.odb``, which holds the routed top as the stage left it, with the router's report
beside it: as ``b82a224``'s route stage would hand it on.

- On the routed wires, in the eco's session with both corners: setup -121.8 ps at SS (total -124.7 ps), hold
  -18.1 ps at FF (total -2,644 ps). The router's violation gave one net to the first round.
- Levelling of the partitions' clock pins on the routed wires: 22.0 ps of spread at SS before, 8.7 ps after; 19.4 ps
  at FF before, 1.8 ps after. The group registers were levelled with their partitions, and 96 clock buffers
  inserted in all.
- Pass 1: 75 halfway buffers; 622 changed nets and the router's one, 623, rerouted in round 1. The first walk
  stopped on two scan flops' ``SE`` pins without access point (``part_bist_program[94]``, ``table_bist_result[5]``,
  ``DRT-1231``) with 657 violations already counted; their nets' wires were destroyed and the round routed again,
  and after 64 steps (31.7 minutes) all 657 were left: shorts (226), metal spacing (224), end-of-line keep-outs
  (94) and cut spacing, many with VDD and VSS, on M1 to M3 in the channels (x about 60 um) and the top strip. The
  scratch eco of ``runs/closure_top_eco_split.rst``, same flow on a scratch route, had routed 989 nets with 0.
- Round 2 rerouted 333 nets; the run was stopped in it once the cause below was read.

The router's progress lines (C-42 in doc/design_review.rst): the first walk of an eco round counts some 900
violations, which the second walk repairs (the scratch eco: 966 after the first walk, 42 after the second, 0 after
the stock steps). Here the second walk stopped on the two pins without access point at 657, with its wires already
written, and the retry destroyed only those two pins' nets. That reading gave ``d4f79d5``, which destroys the wires
of every net of the round too before the next attempt.

The eco was started again by hand at ``d4f79d5`` on the same database. It stopped on the same two pins at the same
point (657 violations), destroyed the wires of all 623 nets, and routed them again: 1,064 violations at half of the
first walk, 1,325 at half of the second, then 662, 661, 658 and 657 through the repair steps, and 657 after all 64
(32.3 minutes). It was stopped in round 2. So ``d4f79d5`` did not change the outcome, and the count returns exactly to
where the stopped walk had left it, which points to state that the router keeps across the stopped attempt (its
markers, or the two pins' access), not to the wires in the database. The cause is not found; C-42 stays open.

Not run
-------

The top's sign-off through the flow, the own checks (scan shift, four-state, BIST gate simulation, flat timing,
targets, IR), ``make handoff`` and ``signoff run --release``: the top of this build has no flow-built final database.
