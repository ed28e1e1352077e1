Partition routing
=================

Routing of ``opb_part`` started from the clock tree stage of :doc:`part_cts`, on M2 to M6 (clock nets M4 to M6), with
the SS and FF corners loaded. It reached detailed routing and was stopped there, so the partition has no routed
database, GDS or views from this run.

Global route
------------

With a quarter of every layer held back, as the platform sets it, the global router ended without overflow, but only
after 15 extra iterations, and timing on its wires collapsed::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          2430740        739603           30.43%             0 /  0 /  0
    route: at global route before repair, setup -598.4 ps, hold -480.7 ps

The worst path ended in a single 85 fF wire with 1.4 ns of slew, from ``_23355_`` at x = 32 um to the BIST mux's data
register at x = 80 um, the same row. Its guides ran 238 pieces north round the west macro column instead of across
it. The macros block M1 to M4, so a horizontal net crosses a column only on M6, and 1,018 nets cross the west column
(496 the east one); with M6 derated like the other layers the router sent the excess round the column ends. The clock
nets suffered the same way: a leaf driver of the register tree took 206 ps at FF.

With M6 kept whole (``ROUTE_ADJUSTMENTS``, M6 at 0) the same net took 10 guide pieces, and the repair that follows
global routing had little left to do:

.. list-table::
   :header-rows: 1

   * - figure
     - M6 at 0.25
     - M6 at 0
   * - extra iterations for overflow
     - 15
     - 9
   * - final overflow
     - 0
     - 0
   * - setup WNS at SS before repair (ps)
     - -598.4
     - -78.3
   * - hold WNS before repair (ps)
     - -480.7
     - -41.1
   * - setup WNS at SS after repair (ps)
     - -154.0
     - -31.6 (``test_mbist`` to macro data)
   * - hold WNS after repair (ps)
     - not reached
     - +10.0
   * - hold buffers added
     - not reached
     - 212

Two script faults were met on the way: ``global_route -start_incremental`` called before any repair stopped with
``GRT-0229`` (an edge usage of 65535), so the stage now repairs first and then legalizes between
``-start_incremental`` and ``-end_incremental``; and ``detailed_route`` no longer takes ``-bottom_routing_layer``
(``DRT-0509``), which ``set_routing_layers`` already gives. ``check_antennas`` found no violation, as ASAP7's
technology LEF has no antenna rules.

Detailed route
--------------

Pin access took 5.5 minutes. The first routing iteration reached 10% and had not moved on an hour after it began,
while the router's memory grew from 2.2 to 15 GB, so the run was stopped::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations

The most likely place is the channel between the macro columns: the six macros bring 521 signal pins each (256 write
data, 256 read data and controls), all on M4 along the one edge that faces the 25 um channel, about 11 pins per
micron on each side of it, and the channel is also packed with the bank write, read and BIST logic (see the picture
in :doc:`part_cts`). This was not confirmed; the router's worker progress was not dumped.

Not run: routing to the end, fill, GDS, extraction, final timing and the views, all of which need a routed database.
The final and views stages were exercised on the clock tree database instead (fill, checks, chain trace, netlists, DEF,
KLayout stream and one timing view per corner), which showed that their scripts run.

Wider channel, mirrored column and the macros off their tracks
--------------------------------------------------------------

The floorplan was then changed in three ways, each judged at global route: the east column mirrored in y so that the
two columns' pin stacks meet the channel at different heights, the channel widened from 25 to 35 um, and the
registers behind the late write-back grant and feed ready left without clock gates (:doc:`part_cts`). Global route
then needed 9 extra iterations instead of 12, and setup before repair went from -438.2 to -41.4 ps.

Detailed routing still did not converge. Run at eight threads from commit ``a958e73``, with its console now written
as it comes, the first iteration took 18 minutes and the router 15 GB, and the next two made almost no progress::

    [INFO DRT-0199]   Number of violations = 43077.
    [INFO DRT-0199]   Number of violations = 31521.
    [INFO DRT-0199]   Number of violations = 31725.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     54      0   2082      0    375      0
    Metal Spacing       19     31      0    321      0   1511      0    837      0      2
    Rect Only            0      0      0      0      0   2280      0      0      0      0
    Short                0     80      1    114      1   2145   1772   2387     56     86
    eolKeepOut           0    534      0    176      0   3046      0  13314      0    168

Nearly all of them are on M4, V4 and M5, the layers by which a macro pin is left. The macros have a pin on every M4
track of their channel edge (0.036 by 0.024 um, 48 nm apart), and the floorplan put each macro's origin a whole
number of M4 pitches up. That puts the pins on the tracks for the unmirrored and the x-mirrored column, but a macro
mirrored in y has them 24 nm, half a pitch, off::

    u_bank_p_hi.u_macro MY  rd_out[0] at y 120.684, 0.000 off the M4 tracks
    u_bank_p_lo.u_macro MX  rd_out[0] at y 167.364, 0.024 off the M4 tracks

A second run with the M5 straps at 10.8 um instead of 5.4 um, to rule out the grid's via stacks, ended its first
iteration at 42,287 violations, with the same split over the layers, so the grid was not the cause.

The floorplan now moves each macro up onto the next track after placing it (``flow/part/floorplan.tcl``), and the
floorplan check holds every macro pin on an M4 track (``tracks/<macro>``, with ``tests/cases/floorplan/pins_off_track.mk``
as its failing case).

On the tracks
-------------

With the east macros on their tracks (commit ``6727363``, eight threads), global routing again took 7 extra
iterations without overflow, and repair added 986 hold buffers::

    route: at global route before repair, setup -94.9 ps, hold -33.6 ps
    [INFO RSZ-0032] Inserted 986 hold buffers.

Detailed routing now converged nearly to the end:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 12,691
     - 17
   * - 1
     - 2,082
     - 27
   * - 2
     - 1,622
     - 19
   * - 3
     - 88
     - 8
   * - 4
     - 14
     - 8
   * - 5 and 6
     - 7
     - 2 and 1

The first iteration's violations were now mostly on M2 and M3, the ordinary kind; M4 and M5 had fallen from about
27,000 to about 1,800. Seven violations stayed through two iterations, and four of them can never be repaired by the
router::

    violation type: Metal Spacing
        srcs: inst:u_stage_hi.u_macro net:u_bank_q_hi.rdata\[0\]
        bbox = (65.0200, 73.8240) - (65.0560, 73.8720) on Layer M4

Each is the pin ``rd_out[0]`` of one macro, 48 nm above its lower edge (below its upper edge in the mirrored column),
against the M4 obstruction of the macro that abuts it in the column; the obstruction is wide metal, whose spacing is
larger than one track. The other three are two M3 spacings and one M4 short to the supply straps, which the router
might still have cleared. The run was stopped in its seventh iteration, before the end of the 64 allowed, because the
four could not go and the session's time was running out, so no routed database was written.

The floorplan now puts 0.48 um (ten M4 tracks) between the macros of a column (``FLOORPLAN_MACRO_GAP_UM``). That
change has been taken through placement and the floorplan check only; the next route run has to show the result.

Not run in that pass: detailed routing to the end, fill, GDS, extraction, final timing and the views.

With the macros apart
---------------------

The next run (commit ``cc7ef41``, eight threads, from the clock tree database of ``42052eb``) took the partition to
the end. Global routing again ended without overflow after 10 extra iterations, and detailed routing converged in
seven iterations, the last ones with no macro pin among the violations:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 12,520
     - 2,095
     - 1,561
     - 60
     - 2
     - 2
     - 0
   * - minutes
     - 20
     - 24
     - 13
     - 7
     - 1
     - 0
     - 1

The stage took 84 minutes in all. On the global route's parasitics it reported::

    route: SS setup 7.4 ps (total 0.0 ps), hold 4.3 ps (total 0.0 ps)
    route: FF setup 139.9 ps (total 0.0 ps), hold -18.7 ps (total -18.7 ps)

Eco
---

The eco stage (``flow/common/eco.tcl``) extracts the routed wires, repairs timing on them, and reroutes each net that
the repair changed. On the extracted wires hold at FF was -20.1 ps (TNS -148.1 ps, worst ``u_input.last_q``, an input
path that already had a hold buffer). The repair resized two cells for setup and inserted hold buffers, and the nets
of every new, resized or moved cell were rerouted.

The first two tries went wrong, and each was stopped:

- Legalization after the repair moved 1,662 um of neighbouring cells, so 3,549 nets changed. Every other cell is now
  locked through that legalization, and 554 nets changed.
- Detailed routing then reported 662,981 violations in its first iteration, in the same place both times. The stage
  had extracted the wires in the routing session, and extraction rewrites the wires that it reads, so the router saw
  the routed nets as broken. The stage now extracts from a saved database in a separate session.

The third try rerouted the 554 nets clean in five iterations (518, 118, 122, 1 and 0 violations, 41 minutes)::

    eco: after the eco, SS setup 8.1 ps (total 0.0 ps), hold 20.7 ps (total 0.0 ps)
    eco: after the eco, FF setup 173.2 ps (total 0.0 ps), hold 6.2 ps (total 0.0 ps)

Finish and views
----------------

Fill, the netlists, the DEF, the GDS and a SPEF were written (``finish``, 4 minutes), with the same slacks on the
extracted wires. The views stage wrote the abstract LEF and one Liberty view a corner, SS, TT and FF, each in its own
session and without the clock port's driving cell.

.. image:: part_route.png
   :width: 300

The sign-off's own verdict on this database is in :doc:`signoff_routed`.
