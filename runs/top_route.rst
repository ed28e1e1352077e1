Top routing and the clock tree at both corners
==============================================

``opb_top`` was taken from synthesis through its clock tree with the committed defaults in its own build, reading the
routed partition's views (:doc:`part_route`), at four threads. Its route stage ran into hold repair after global
routing and was stopped there for the end of this pass, so the top has no routed database or GDS yet. The global
routing overflow of :doc:`top_cts` was diagnosed and fixed in a development build with views from the partition's clock
tree.

Global route along the stack
----------------------------

The link buffers were not the cause: they stand within 0.2 um (median) of their pins. Two other causes were found.

The global router closes the highest layer of its range above a block that covers the layer below. With M7 as the top
of the range, M7 was closed over the partitions, whose obstruction covers M6, so the side strips were the only way
along the stack. The development build's guides show no M7 use above the partitions. With M8 added above M7 at no
capacity (``ROUTE_EMPTY_LAYER``), M7's resource rose from 299,750 to 1,423,504, and the overflow from the same
checkpoint fell from 151,387 to 12,008. Detailed routing still stops at M7.

Repeaters were legalized into the strips. ``PLACE_MAX_WIRE_UM`` was 100 um, which a wire from one channel to the next
(199 um over a partition) can never meet (``RSZ-0037 Found 1232 long wires``). The resizer put repeaters over the
partitions, and legalization moved 3,447 of them into the strips, whose nets then ran the strip's length. The limit is
now 240 um, near the resizer's own repeater spacing on these layers, and after each repair any cell whose pins reach
beyond the strips is moved to the nearest channel row.

.. list-table::
   :header-rows: 1

   * - database and change
     - overflow
   * - development clock tree database, as it was (2 iterations)
     - 177,197
   * - repeaters cleared from the strips, M7 still the top layer (3 iterations)
     - 141,975
   * - and the empty M8 above M7 (3 iterations)
     - 3,205
   * - development build with the new flow, after the clock tree (10 iterations)
     - 25
   * - this build, after the clock tree (10 iterations)
     - 315, 0 after the design repair

What overflow remains is horizontal over the partitions' east end, in the band of their scan and BIST pins, and it
grows with the hold buffers that the clock tree stage adds. The stage reports it and leaves it to detailed routing,
which has not run on the top yet.

.. image:: top_congestion_before.png
   :width: 200

.. image:: top_congestion_after.png
   :width: 200

Clock tree at SS and FF
-----------------------

The delay buffers are now ``BUFx2`` in LVT, the partition's own Vt. No chain of buffers matches the partition's tree at
both corners (its FF to SS ratio is about 0.8, an LVT buffer's about 0.58), so each balancing step levels the sum of
the SS and FF arrivals. The partition then trails its group at one corner by about as much as it leads it at the
other. Partition minus group arrival, in ps, with the routed partition's views (insertion 234.9 ps at SS, 174.7 at FF)::

    cts: balanced, SS clock arrivals in ps, channel 0 group 634.7 partition 609.9 (-24.9), channel 1 group 627.5
      partition 595.7 (-31.8), channel 2 group 615.2 partition 580.8 (-34.4), channel 3 group 619.6 partition 602.4 (-17.2)
    cts: balanced, FF clock arrivals in ps, channel 0 group 348.1 partition 376.7 (+28.6), channel 1 group 362.0
      partition 383.3 (+21.3), channel 2 group 369.0 partition 389.4 (+20.4), channel 3 group 386.6 partition 417.0 (+30.4)

Before, the partitions came 90 ps after their groups at FF. Hold into the partitions is now repairable:

.. list-table::
   :header-rows: 1

   * - figure
     - before (:doc:`top_cts`)
     - this build
   * - SS setup WNS (ps)
     - -67.3
     - -26.2 (7 endpoints, TNS -67.1)
   * - FF hold WNS (ps)
     - -201.2 into the partitions, 3,186 endpoints
     - -13.7, 1 endpoint
   * - hold buffers
     - 6,031, stopped at ``RSZ-0060``
     - 2,867 for 1,330 endpoints

The setup misses at SS run from the reset synchronizers, which global placement puts in the west strip, to the east
handshake ports and the partitions' inputs.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - place
     - 3.3
     - +0.3 (ideal clocks)
     -
   * - scan
     - 3.4
     - +1.0 / +22.8
     - +245.7 / +0.5
   * - clock tree
     - 25
     - -26.2 / +10.1
     - +179.4 / -13.7
   * - route, global route before repair
     - 3 for the first global route
     - -262.3 / -13.0
     - -94.1 / -28.9

Scan: four chains of 1,463, 319, 327 (296 and 31, one lockup latch) and 326 flops.

The route stage's first try spent its time in the incremental global route's 50 default iterations of about a minute
each. The stage now limits them (``ROUTE_GLOBAL_ITERATIONS``). The second try was in hold repair (2,969 endpoints)
when it was stopped.

Not run: detailed routing of the top, fill, extraction, its netlists and SPEF from a routed database, the GDS merge, and
the top's sign-off on routed wires. The last edit of the route stage's overflow report has not run. The fanout count
was dropped from the top's timing summary, because ``sta::max_fanout_violation_count`` crashed (signal 11) with the
global route's parasitics loaded. Global placement is no longer timing driven at the top, since it diverged
(``GPL-0305``) in two of four runs on the same input. The CUGR global router reached no overflow on the scan
checkpoint, but not after the clock tree, and crashed (signal 11) there, so the stage keeps FastRoute.

.. image:: top_final_cts.png
   :width: 110
