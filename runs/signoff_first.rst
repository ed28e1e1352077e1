First whole sign-off runs
=========================

Neither level had a routed database when these runs were made, so each was run whole, in every mode, on its latest
database: the partition's clock tree database (commit ``6727363``, macros on the M4 tracks, no macro gap) and the top's
clock tree database of the development build in :doc:`top_cts`, with the partition's views written from that
partition checkpoint (``build/flow/topviews``, SS, TT and FF, each in its own session)::

    signoff run signoff/opb_part.toml -D part_final=cts -j 4 --record
    signoff run signoff/opb_top.toml -D top_build=build/flow/topdev -D top_final=cts \
        -D part_views=build/flow/topviews/views -j 3 --record

Every check that needs routed wires or a GDS could not run and is open. The runs were made twice: the first with the
pending list of the placed design, whose rows for checks that now pass made those checks fail, and the second with
the list brought up to date.

Verdicts
--------

First runs, with the old pending list::

    SIGNOFF FAIL opb_part (not signed off): 6 passed; failed: equiv, rtl, crossings, placement, macros, grid,
      antenna, record; open: gatesim, structure, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
      electrical, sdc, constrained, exceptions; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL opb_top (not signed off): 7 passed; failed: placement, macros, grid, antenna, record; open: gatesim,
      equiv, rtl, structure, crossings, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
      electrical, sdc, constrained, exceptions, levels; not applicable: frozen, rebuilt, faults

Each failed check in those lines failed only on its pending row: nothing else in it failed. The second runs' verdicts
are in the section below.

Second runs, with the pending list brought up to date::

    SIGNOFF OPEN opb_part (not signed off): 12 passed; open: gatesim, structure, routing, power, ir, drc, lvs,
      corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record
    SIGNOFF OPEN opb_top (not signed off): 10 passed; open: gatesim, equiv, rtl, structure, crossings, routing, power,
      ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels; not
      applicable: frozen, antenna, rebuilt, faults, record

OPEN means that every failing check stands in ``signoff/pending``; neither level is signed off.

What the runs found
-------------------

- Partition ``equiv``, ``rtl``, ``crossings``, ``placement``, ``macros``, ``grid`` and ``antenna`` pass on the clock tree
  database (equivalence and the RTL comparison with ``scan_en`` at 0; ASAP7 has no antenna rules).
- Partition ``gatesim``: the bench's ``shift`` run fails on the clock tree netlist from every start (three random
  seeds and all ones), the other runs pass::

      BENCH FAIL: cycle 2337 time 2203000: simd0_rd_ready high while the partition can hold no op with rows left,
        after: run shift

  The synthesized netlist, which has no scan chains, passed this run. The cause was found later in the bench: after
  199 shift edges partition 0's tile control held the chains' random bits (``fill_active_q`` 1, ``fill_row_q`` 55,
  ``ready_idle_q`` 1), and the run went back to functional checks without a reset, so ``simd_rd_ready`` rose. The
  interface now requires both resets after scan, and the run applies them and sends one tile through each partition;
  with that bench every run passes on this clock tree netlist (seeds 1 to 3 and all ones, ``--only gatesim``).
- Partition ``structure``: three unread inputs, ``bist_program[5]`` to ``bist_program[7]``.
- Top ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power`` and ``ir`` could not read the
  development build's netlist, in which a delay buffer of the clock tree and its net share a name
  (``channel0_delay15259``). The clock tree stage names them apart since commit ``821a4e7``; the development build
  was made before that.
- ``bench``, ``coverage`` and ``mutants`` pass at both levels; the survivors noted are the three listed in the
  README's known weaknesses.
- Figures recorded in ``runs/signoff.csv``: partition 22,894 cells at synthesis, cell area 4,024.8 um2 over a core of
  26,378 um2; top's own 6,271 cells, die 122,211 um2; tile latency 7 cycles, feed and result rates 100%.

Not run: every layout, parasitic and timing check on routed databases, which neither level has.
