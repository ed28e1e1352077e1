The top at the RTL of C-43
==========================

The top was built again from the RTL of C-43 on a replaced machine, on a partition rebuilt from RTL in the same
build folder (``make views-part``, 12 threads). The partition's whole sign-off read ``SIGNOFF PASS opb_part: 28
passed`` with setup +14.7 ps at SS and hold +7.9 ps at FF, the figures of runs/closure_clean_signoff.rst. Its eco,
run again after the common eco script gained the top's hooks (``b242a8f``), wrote a database with the same SHA-256,
so its finish and views stayed up to date.

Placement (C-45)
----------------

The first placement of this RTL ended its global route with an overflow of 9,579, all in and beside the 3.9 um west
strip along partition 0 (y 640 to 740 um), and the route stage stopped before detailed routing::

   route: global route, overflow 9579
   route: after timing repair, overflow 9664

The second global placement, with the registers held in their channels, had drawn 615 side port buffers up into the
top strip (``place: 615 port buffers of side ports moved from the top strip back beside their ports``), and their
return after it piled them beside their ports. Holding the buffers where the first placement left them, without a
legalization, made the design repair insert 25,833 repeaters on 3,907 long wires, and a first try that held them
from the start made global placement diverge (``GPL-0305``). The committed change legalizes after the first global
placement and holds the side ports' buffers with the registers through the second.

.. list-table::
   :header-rows: 1

   * - placement
     - buffers moved back
     - repeaters of the design repair
     - global route of the placed database
   * - before (``f651069``)
     - 615, after the second global placement
     - not recorded
     - overflow 9,579 (route stage), 539,216 um
   * - held overlapping (not committed)
     - 0
     - 25,833 on 4,838 nets
     - not run
   * - legal and held (``377051a``)
     - 0
     - 983 on 899 nets
     - overflow 0, 327,711 um (scratch session)

Tree stage of ``377051a``: func and mbist setup +11.0 ps at SS, hold +10.0 ps at FF, partition clock pins within
1.3 ps at SS. The tree stage of the first placement had read mbist SS -51.6 ps on the BIST start registers (C-44).

Route
-----

The route stage of ``377051a`` (3,606 s): global route overflow 0 after both repairs, then detailed routing from
4,649 violations after its first iteration to 12 after the fifth (eleven M3 shorts and spacing violations against the
supply rails in the top strip and one at the table macro's ``rdata_lo[44]`` pin on M2, as in C-41) and to 1 by the
end of its 64 iterations, which went on to the eco. On the extracted wires (the stage's mode reports)::

   route: func SS setup -32.8 ps (total -32.8 ps, 1 failing), hold 27.1 ps, 77 pins over the slew limit,
          partition clock pins 436.6 447.7 442.9 424.4 ps (spread 23.3 ps)
   route: func FF setup 143.7 ps, hold -4.5 ps (total -62.0 ps, 37 failing), 60 pins over the slew limit
   route: mbist SS setup -32.8 ps (total -32.8 ps, 1 failing)

The top after its tree stage (the stage's own picture):

.. image:: closure_top_reset_race_cts.png
   :width: 15%

Eco
---

The flow's eco stage of ``d68856e`` on the route stage's database::

   eco: routed, partition pins levelled, SS partition clock pins 446.9 447.7 442.9 452.7 ps, spread 9.8 ps
   eco: routed, partition pins levelled, FF partition clock pins 307.9 311.2 307.7 308.3 ps, spread 3.5 ps
   eco: 3 cells resized for setup in mbist
   eco: 90 clock buffers inserted
   eco: 75 buffers halfway along wires over the slew limit
   eco: pass 1, the repair changed 485 nets
   eco: round 1 reroutes 486 nets
   eco: round 1, pin access 1: 0 cells with a signal pin without access point
   [ERROR DRT-1231] Pin part_bist_program\[94\]$_DFF_P_/SE does not have access point
   flow: handled DRT-1231
   eco: round 1 routed in 38.3 min, 64 steps, 507 violations

The check of ``b242a8f`` ran the router's pin access on the placement in a session of its own and found every
signal pin with an access point, and the first attempt still stopped at 40% of its second walk on the pin where the
eco by hand had stopped twice (runs/closure_clean_signoff.rst), and where the eco of the older RTL had stopped after 85
minutes (runs/closure_top_route.rst). The retry's 64 steps ended at exactly the 507 violations counted when the
attempt stopped, so it routed nothing. The router's worker keeps a pin's access points only where they lie inside its
route box and stops when none is left (``DRT-1231`` in its net initialization). On the route stage's database (a
scratch session that read it and ran the router's pin access):

.. list-table::
   :header-rows: 1

   * - item
     - value (dbu, 1,000 per um)
   * - ``part_bist_program[94]$_DFF_P_`` (``SDFHx1``, R0)
     - at (122,472, 195,480)
   * - its ``SE`` pin's box
     - x 122,683 to 123,722, y 195,507 to 195,680
   * - its preferred access point (M1)
     - (225, 45) from the cell's origin, so y = 195,525
   * - gcell grid
     - 570 in x and y; row 343 starts at y = 195,510

The pin reaches 3 dbu below the gcell line y = 195,510, which is a clip boundary of the second walk (343 = 14 x 24 +
7), and its access point lies 15 dbu above it, so a clip below whose route box the pin's box reaches can take the pin
with none of its access points (how the router picks a clip's pins was not read).

The second round rerouted the 280 nets of those violations: 904 violations after its first walk, 511 after its second,
510 in its repair steps, with no stop. Its first round's 507 violations were 210 in the top strip, 168 in the channels,
83 in the west strip and 46 in the east strip, 125 of them against VDD or VSS, and 29 recheck markers on M4 where the
stopped walk had left work undone. The run was stopped there, since the second round left as many violations as the
first and no finish or sign-off could have followed within the session.

A scratch count on the route stage's database for a check before the reroute: 5,711 standard cell signal pins have a
box edge within 20 dbu of a gcell line on its inner side or touching it, 71 of them on nets of 32 pins or more (clock
leaves, mostly), and the ``SE`` pin above is not among those 71. A check on that geometry alone would move thousands
of cells, so it needs the router's own rule for which pins a clip takes. C-42 stays open.

Experiment: the cell moved
--------------------------

A scratch copy of the eco script, run on the same route stage's database in a session with the stage's settings,
moved ``part_bist_program[94]$_DFF_P_`` before the first reroute to the nearest free place in the rows around it (none
was free within 16 sites one row up; it went 3 rows up and 10 sites west) and destroyed its nets' wires. Everything
else was the committed eco of ``d68856e``::

   experiment: part_bist_program\[94\]$_DFF_P_ moved 3 rows and -10 sites
   eco: round 1, pin access 1: 0 cells with a signal pin without access point
   eco: round 1 routed in 21.6 min, 19 steps, 0 violations
   eco: after pass 1, SS setup 7.9 ps (total 0.0 ps), hold 19.0 ps (total 0.0 ps)
   eco: after pass 1, FF setup 152.1 ps (total 0.0 ps), hold -0.6 ps (total -1.3 ps)
   eco: fast-corner hold check 1 inserted 84 buffers and changed 172 nets

So the stop comes from that cell's place, and with the cell elsewhere the first round routes its 486 nets clean. The
experiment was stopped in its second round (the fast-corner hold buffers' 172 nets, 231 violations after its
first walk, no stop) to end its session; it wrote no database that the flow uses.

Eco with the cell moved (``3b7d081``)
-------------------------------------

``3b7d081`` makes that move a step of the flow's eco: the cells named in ``ECO_MOVE_CELLS`` (here
``part_bist_program\[94\]$_DFF_P_`` alone) go, before the first reroute, to the nearest free place one to three rows
up or down, by the experiment's search. ``make eco-top`` on the same route stage's database (2,400 s, 8 threads)::

   eco: part_bist_program\[94\]$_DFF_P_ moved 3 rows and -10 sites
   eco: round 1, pin access 1: 0 cells with a signal pin without access point
   eco: round 1 routed in 20.3 min, 19 steps, 0 violations
   eco: after pass 1, SS setup 7.9 ps (total 0.0 ps), hold 19.0 ps (total 0.0 ps)
   eco: after pass 1, FF setup 152.1 ps (total 0.0 ps), hold -0.6 ps (total -1.3 ps)
   eco: fast-corner hold check 1 inserted 84 buffers and changed 172 nets
   eco: round 2 routed in 16.5 min, 3 steps, 0 violations
   eco: after fast-corner hold check 1, SS setup 7.9 ps (total 0.0 ps), hold 26.4 ps (total 0.0 ps)
   eco: after fast-corner hold check 1, FF setup 151.9 ps (total 0.0 ps), hold 1.8 ps (total 0.0 ps)
   eco: no routing violations after 2 rounds

Everything before the first reroute (the partition pins levelled from 23.3 to 9.8 ps of spread at SS, 3 cells resized
for mbist setup, 90 clock buffers, 75 halfway slew buffers, 485 nets changed) gave the experiment's 103 log lines
up to the first reroute unchanged, with the figures of the eco of ``d68856e`` above, and the move found the
experiment's place. The fast-corner hold check's buffers went on 71 endpoints, 28 of
them output ports (``apb_prdata``, ``apb_pslverr``, ``scan_out``), the case of C-40; two scan inputs of the pattern
table were left at 5.0 ps, the check's margin.

Finish and sign-off
-------------------

``make finish-top`` (145 s), on the eco's database, every mode at each corner on the extracted wires::

   finish: func SS setup 10.0 ps, hold 26.4 ps, 0 pins over the slew limit,
           partition clock pins 452.6 458.7 444.3 456.9 ps (spread 14.4 ps)
   finish: func FF setup 151.9 ps, hold 5.0 ps, partition clock pins 312.1 320.2 308.7 311.2 ps (spread 11.5 ps)
   finish: mbist SS setup 10.0 ps, hold 32.5 ps; mbist FF hold 5.4 ps
   finish: shift and capture FF hold 5.0 ps

``make signoff-top SIGNOFF_JOBS=8`` on ``3b7d081`` (1,300 s)::

   SIGNOFF PASS opb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup WNS
     - +10.0 ps at SS in func and mbist (TT +100.9 ps, FF +151.9 ps)
   * - hold WNS
     - +5.0 ps at FF in func, shift and capture, +5.4 ps in mbist; +12.4 ps at TT, +26.4 ps at SS
   * - port skew, clk_core
     - 47.0 ps at SS in func (``u_pattern_table.pending_wdata_q[0]``, limit 47.15 ps), 32.3 ps at TT, 24.1 ps at FF;
       mbist 14.8 ps at SS
   * - static IR
     - VDD 1.13%, VSS 1.06% (limit 1.4%)
   * - DRC, LVS, routing
     - 0 violations on the deck's 258 windows; 0 shorts and 0 opens of 22,801 nets; 0 router violations
   * - wire, power
     - 324,732 um; 144.1 mW on the workload at TT (138.6 mW of it in the macros)
   * - top cells
     - 6,403 at synthesis, 6,167 logic cells in the sign-off's count

The partition's sign-off of this build folder (SIGNOFF PASS, 28 passed) is the one that the top's ``levels`` check
read.

Own checks
----------

``make -k -j 2 own-checks`` on the finished databases of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift-final``
     - pass: the partition's 8 and the top's 4 chains shifted on the final netlists
   * - ``four-state-final``
     - pass
   * - ``bist-gatesim``
     - failed first on ``mbist_faults``, which passed its bench: the check read every "core period" in the log, and
       that run also prints the period of its slow-core BIST_RESULT reads (8.000 ns). The check now reads the run's
       header line, and its self-test gained a run at another period, which it fails. Then: mbist and mbist_faults
       BENCH PASS at 0.943 ns, PASS
   * - ``flat-timing``
     - fails: func SS setup -27.8 ps (595 endpoints), mbist SS -28.4 ps (639), shift and capture FF hold -6.2 ps
       (15 endpoints); func FF hold +2.9 ps
   * - ``targets``
     - fails: flat port skew for clk_core -41.3 to +48.3 ps at SS and -37.3 to +47.6 ps at FF about the mean,
       against 47.2 ps; every other target met. Its self-test cannot show its late partition clock case failing,
       since the design without it fails that item too
   * - ``ir-levels``
     - pass: workload sum 1.576% VDD, 1.439% VSS (limit 2.4%); scan shift sum 0.393% VDD, 0.376% VSS

Reading of the two misses, from sessions of the checks' own scripts on the same databases:

- Flat timing, func SS: the worst path (-27.8 ps) runs from the east input ``mc0_feed_ready`` through the top's input
  buffers into partition 0's ``mc_feed_data[0]``. The port's 330 ps budget starts at the mean clock arrival of the
  port registers, 726.9 ps at SS in the flat design, where the partitions' registers count, against 664.4 ps in the
  top's sign-off on views; the capturing register's clock comes at 610.9 ps. The first 30 failing endpoints are all
  ``mc_feed_data`` and ``u_tile_control.slot_valid`` registers of partitions 0, 1 and 3.
- Flat port skew, func SS: of the 11,112 port registers, the top's own 1,084 average 705.0 ps, partitions 0 to 3
  722.8, 731.1, 716.8 and 727.1 ps, against a mean of 722.6 ps. The latest, partition 1's ``u_input.last_q`` at
  770.8 ps, sets +48.3 ps, and the earliest, in partition 2, -41.3 ps. The eco levelled the partition clock pins on
  its estimate to 446.9, 447.7, 442.9 and 452.7 ps at SS, but the finish measured 452.6, 458.7, 444.3 and 456.9 ps:
  partition 1's pin came 11.0 ps later after the eco's later repairs and reroutes, partition 2's 1.4 ps, and with
  partition 1 8.5 ps after the mean the item misses by 1.1 ps. The nets from the partition muxes to the pins kept
  their capacitance (111.8 fF in the eco's first extraction, 111.9 fF at finish, for partition 1), while the trunk
  net ``core_clock_fork0_out``, from the east strip's fork buffer to the taps of partitions 0 and 1, went from 26.2
  to 29.4 fF in the extraction after the first reroute round (its wire has the same 67 entries and length in the route stage's and the eco's
  databases, so the likely source is coupling to wires routed beside it), and ``core_clock_middle_out`` from 49.4 to 50.3 fF. That
  this accounts for the whole 11.0 ps was not shown by a timing session.

The top after its finish (the stage's picture):

.. image:: closure_top_reset_race.png
   :width: 15%

