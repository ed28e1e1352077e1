The top at the current RTL: the route stage's time-out, and the strap columns across the table macros
=====================================================================================================

The top's layout at the current RTL (the fixes of C-49 and C-50 in ``5607e65``, of C-51 in ``27da4b9``), laid out again
from synthesis on the partition views of this machine's build (the partition's databases and sign-off of
runs/crossings_scan_stage.rst). Twelve threads at every stage. The eco of runs/closure_top_relayout.rst had stopped
with 14 routing violations that three reroute rounds left, 13 of them in the top strip at x = 67.6 to 79.7 um, y =
807.7 to 816.0 um.

The eco's rounds (``7e9ee2c``)
------------------------------

Before a round that reroutes what the last round left, every movable core cell within ``ECO_VIOLATION_REACH_UM``
(0.3 um) of a violation of that round now moves to the nearest free place one to six rows away, and its nets lose
their wires: a round on the nets alone leaves their pins where they were, and the same 14 came back twice. A report
whose violations and boxes disagree stops the stage; that guard was seen to fail on a report with one violation and no
box. On the placed database of this run, two violations placed by hand at (67.6, 810.7) and (79.6, 813.0) um moved
8 cells one row each (26 at a reach of 0.5 um). The stage itself has not run with it: see below.

The first layout: placement and tree
------------------------------------

With the flow of ``dfb4e3c`` (``make route-top``):

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - placement
     - 210
     - 888 slew violations repaired, func setup +3.8 ps at SS, hold -1.8 ps at FF (four endpoints, repaired later)
   * - scan
     - 255
     -
   * - tree
     - 1,412 (beside a CI dry run)
     - partition clock pins 0.8 ps apart (430.8 and 429.9 ps at SS), func setup +0.2 ps at SS, hold +10.0 ps at FF

The placement is not that of runs/closure_top_relayout.rst (907 slew violations there, +0.1 ps), so the partition
views of this build differ from those of that run.

The first layout: the route stage's time-out
--------------------------------------------

Global routing ended with no overflow, and its repair left setup +5.0 ps at SS and hold +5.0 ps at FF. Detailed
routing then ran into the stage's time-out of 10,800 s in its ninth iteration, with no database written::

   iteration   0      1      2      3    4    5    6    7    8
   violations  6,739  2,071  1,851  579  363  289  195  155  143
   minutes     49.3   47.0   12.5   13.4 11.7 10.0 8.4  5.5  6.9

Iterations 0 and 1 ran beside two CI dry runs (at ``nice`` 10), which took cores from the router; the router's own
walks in the later iterations kept two to three cores busy. The violations were where the eco's had been::

   after iteration 1: 1,445 of 2,071 in x = 60 to 90 um, y = 795 to 835 um
   after iteration 8: 141 of 143 at x = 67 to 68 um and 78 to 80 um, y = 799 to 822 um
     57 M3 shorts, 21 M2 end-of-line keep-out, 16 M3 spacing, 11 M2 shorts, 9 M3 and 9 M4 end-of-line keep-out, ...

Those two x ranges are the two M7 strap pairs in the gap between the table macros (VSS and VDD at 67.28 to 68.77 um
and 78.38 to 79.87 um). The grid joins every M2 rail to each M7 strap by a via stack, whose landing pads on M3 to M6 lie
under the strap at every rail, so M3 has no track under a strap pair and M4 only between the rails; a cell there
reaches its pins by M2 alone. In 2.5 um bins of the placed database the gap's mouth was packed up to 101% in the bins
over the west pair (x = 67.5 to 70 um, y = 812.5 um) and 94% over the east pair (x = 77.5 to 80 um), and every wire
between the top strip's logic and the spine passes that mouth. That is the cause of the eco's 13 violations in the last layout as well: they lay between
the same two pairs, and the route stage had routed the crowd there only in full.

The mend: no cell under the strap pairs across the tables (``9660fb0``, then the commit after it)
-----------------------------------------------------------------------------------------------

The top's placement gives each M7 strap pair between the outer edges of the two table macros a placement blockage,
``PLACE_GAP_STRAP_MARGIN_UM`` (0.2 um) wider on either side, from the partitions' north edge to the die's top; every
later legalization keeps them (the tree's, the route stage's and the eco's), and the finish takes them out before the
filler cells. With the gap's two pairs alone blocked (``9660fb0``), placement packed bins just east of the gap, below
the east table and 2 um from the next pair east, to 95 to 97% (x = 85 to 87.5 um, y = 797.5 to 802.5 um), so the
blockages now cover the six pairs across both tables::

   place: no cell under the strap pair at x 45.088 to 46.576 um across the tables
   ... 56.185 to 57.673, 67.282 to 68.770, 78.379 to 79.867, 89.476 to 90.964 um
   place: no cell under the strap pair at x 100.573 to 102.061 um across the tables

.. image:: closure_top_gap_straps_strip.png
   :width: 340
   :alt: The top strip of the second layout after its tree stage (x 40 to 108 um, y 785 to 851.85 um), cells only:
         the two table macros, and the six empty columns under the M7 strap pairs across them

The top strip after the tree stage of that layout (x = 40 to 108 um, y = 785 um to the die's top; drawn from the
stage's database by ``save_image`` with the nets hidden).

Placement with the six blockages: 890 slew violations repaired, func setup +2.4 ps at SS, hold -3.4 ps at FF before
the tree's repair, and no cell overlaps a blockage. The crowd moved beside them: the fullest bins of the strip are at
x = 92.5 to 95 um, y = 805 um (104%), 1.5 um east of the blockage at 89.5 to 91.0 um, and at x = 62.5 to 65 um,
y = 805 um (89%).

The second layout, with the six blockages: tree and global route
----------------------------------------------------------------

``make route-top`` on ``4267460``; the tree stage ran beside the CI dry run of that commit:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - placement
     - 255
     - as above
   * - scan
     - 265
     -
   * - tree
     - 1,411
     - partition clock pins 0.8 ps apart (430.8 and 430.0 ps at SS); func setup -49.4 ps at SS (35 endpoints), mbist
       -66.7 ps before the hold repair, hold +10.0 ps at FF, in the stage's mode sessions
   * - route, global
     -
     - overflow 0; before repair setup -108.6 ps at SS (603 endpoints), after repair -102.7 ps (246 endpoints, all
       at the partitions' west inputs, ``u_part1/simd_wb_grant`` the worst), 2,409 cells resized and 293 hold buffers

The setup misses are the flow's, not the layout's (C-54)
--------------------------------------------------------

The worst path at the tree, ``simd1_wb_grant`` to ``u_part1``, is one buffer (31 ps). Its budget starts at the port
registers' mean clock arrival, which the sign-off's SDC helper (``at_mean_arrival``) takes at the register whose
arrival, midway between early and late, is nearest the mean of all registers. The flow's sessions read the SDC before
they estimate the wires, so the helper chose that register on timing without wires:
``u_pattern_table.pending_index_q[0]``, behind a clock gate, whose arrival with the wires is 663.9 ps early and
763.4 ps late at SS, against a mean of 650.8 ps. The input's launch then starts 113 ps after the mean. A session of
the same stage's database at SS with the wires estimated before the SDC is read, as the sign-off reads its SPEF
first, chose ``part_op_pattern[4]`` and read, on the same placement and tree::

   u_part1/simd_wb_grant   required 1146.2   arrival 1126.9   slack 19.3 ps (MET)
   worst setup in func at SS: +9.5 ps (simd2_rd_ready)

against -49.4 ps in the stage's session. The clk_core registers' arrivals at SS in 20 ps bins (midway between early
and late): 164 at 600, 585 at 620, 1,264 at 640, 42 at 660, 171 at 680, 91 at 700, 128 at 720 ps. The route stage's
stage also reads the SDC before it has any wires, and its repair on the global route's wires, with its worst miss at
the same inputs, resized 2,409 cells for a miss that the session choosing the reference on the wires did not show at
the tree. This layout is therefore no candidate for the eco, and its detailed routing was run only to see the gap's
violations. The flow change (the wires before the SDC in every session that times the ports) is not made yet.

The second layout's detailed routing
------------------------------------

The route stage's detailed routing then ran on the machine alone, until the session had to end::

   iteration 0:  4,818 violations, 30 minutes (the first layout: 6,739, 49 minutes beside CI)
   progress of iteration 0 at 20, 40, 60 and 100% of its walk: 595, 1,711, 2,058 and 3,521 violations
     (the first layout: 775, 2,459, 3,470 and 5,599)

The router writes its first violation report after iteration 1, so where iteration 0's violations lie was not read.
The stage was stopped at 40% of iteration 1's walk for the session's end (3,227 violations there, against 4,968 at the
same point of the first layout), and no database of it was written.

Not run
-------

No eco with the moves of ``7e9ee2c``, no finish, no sign-off, own check, ``gatesim`` or ``crossings`` check on a final
netlist, no flat timing, ``make handoff`` or release run at the current RTL. The route stage's time-out (10,800 s) was
left as it is. Next: read or estimate the wires before the SDC in every session that times the ports (C-54), then lay
the top out again from placement with the strap blockages, on an otherwise idle machine.
