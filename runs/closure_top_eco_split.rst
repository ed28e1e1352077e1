Closure: the top's eco on the placement of C-38, and the route stage's slew margin
===================================================================================

Scratch runs of the top's route and eco stages, by hand outside the flow's stamps (the stage scripts of the repository
run through the flow's settings), on the partition views of the clean build (``runs/closure_clean_rebuild.rst``) and
the top's tree database of the scratch run with the placement change of C-38 (flow of ``a7e3a4b``). They decided two
commits: the route stage's slew margin (``f316b4a``) and the revert of an eco change made on a wrong reading
(``9310f95``, reverted by ``f8cac2a``).

The first eco: stopped on one net
---------------------------------

The eco of the top (flow of ``f62893f``) on the scratch route database, which had 0 detailed route violations and
79 pins over the slew limit at SS on its extracted wires (up to 343.5 ps against 320 ps, on wires of about 200 um
between neighbouring channels down the side strips on M5):

- The partitions' clock pins were levelled on the routed wires: 26.7 ps of spread at SS before, 5.4 ps after (one
  delay buffer at partition 0, two at partition 3); at FF 22.8 ps before, 5.7 ps after. The group registers of
  channel 3 got two delay buffers (+21.8 ps to -14.7 ps from their partition at SS).
- Pass 1 put 75 buffers halfway along the slow wires and changed 1,626 nets. Its reroute rounds left 2, 6 and 9
  violations (21.7, 14.4 and 19.9 minutes), every one of them on the one net ``eco_slew_net_29`` (named
  ``eco_slew_net_299182`` by the resizer's suffix): the output of the halfway buffer placed in the west side strip at
  (1.9, 694.7) um, which drives ``wire9041`` in the top strip at (10.7, 792.7) um, 100 um up the strip through the
  north-west corner of partition 0 where the placement of C-38 had crowded the port buffers. The router's shorts
  are on M6, 1 to 3.6 um inside partition 0's obstruction, with its supply pins and with a neighbouring net, at y
  758 to 771 um. The stage stopped: ``9 routing violations after round 3``.

The first reading took the net for the halfway buffer of a 5 um wire to partition 0's pin ``seq_op_pattern[22]``
and moved such buffers beside their drivers (``9310f95``); the database that the eco writes on failure
(``opb_top.violations.odb``) showed the buffer and its load above, and the change was reverted before any run of the
flow used it.

The route stage's slew margin
-----------------------------

The route stage's design repair ran on the global route's estimate without a margin: it found 73 slew violations and
left 10 on the estimate, and extraction after detailed routing read 79. With a 10% margin (``ROUTE_SLEW_MARGIN_PCT``),
from the same tree database:

.. list-table::
   :header-rows: 1

   * - route stage
     - slew violations found by the repair
     - buffers inserted
     - detailed route violations
     - pins over the slew limit after routing (SS)
     - func SS setup (ps)
     - func FF hold (ps)
   * - no margin (``a7e3a4b``)
     - 73
     - 97 in 73 nets
     - 0
     - 79
     - -60.5
     - -12.2
   * - 10% margin (``f316b4a``)
     - 108
     - 131 in 102 nets
     - 0
     - 66
     - -56.8
     - -8.7

The wire of ``wire9041`` got its repeater in the route stage, so the eco had 63 slow wires to split, not 75, and none
of them that one.

The eco on the route with the margin
------------------------------------

The eco of ``f316b4a`` on that route:

- Levelling: the partitions' clock pins from 27.8 ps of spread at SS to 5.1 ps (one delay buffer at partition 0, two
  at partition 3), 6.6 ps at FF; channel 3's group registers two delay buffers.
- Pass 1: 63 halfway buffers, 989 changed nets, rerouted in one round with 0 violations (25.1 minutes, 18 steps).
  After it, in the eco's own session with both corners: setup -5.1 ps at SS (total -8.3 ps), hold -0.3 ps at FF.
- The fast-corner hold check found 53 endpoints under its 5 ps margin and 6 pins over the slew limit, split those
  6 wires, and stopped: ``setup at SS in func could not be timed``. Its setup sessions look every endpoint up as a
  pin, and 38 of the 53 were output ports (``apb_prdata``, ``apb_pready``, ``apb_pslverr`` and ``scan_out[32..35]``,
  hold in shift and capture at FF). No earlier top had an output port under the margin there.

``6dbc4c7`` and ``4fd360e`` take output ports in the check: their setup slack comes from the eco's own session (the
ports' budgets leave them 360 ps to 4.5 ns of setup at SS in func), and their delay buffers stand at the port. In a
session on this eco's database the lookups and the 38 port buffers were tried and placed. The eco of the flow
has not yet run this check to its end on any top.

Folding check
-------------

The folding of ``7c91862`` (``use_flow``, ``kit_estimates``, ``open_top_stage``, ``repair_on_legal_positions``,
``enable_clock_gates``) was checked against the clean build's stages before it was committed: the partition's
floorplan, grid, placement, scan and tree stages from the clean build's synthesis gave databases byte for byte those
of the clean build, and the top's placement from the clean build's grid database gave the scratch run's placement
byte for byte. The top's scan stage gave the same DEF (compared whole), chains and slacks, but not the same database
bytes; the stage of ``f62893f`` run the same way gave the scratch run's bytes, so the difference is the folding's,
in something that the DEF does not hold. It was not traced further.
