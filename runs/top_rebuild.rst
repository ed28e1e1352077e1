Top rebuilt on the rebuilt partition's views
============================================

``python3 flow/top/stages.py finish`` was started at commit ``cf42db3`` on the views of the rebuilt partition
(:doc:`part_rebuild`), now at eight threads. Changes to the top since :doc:`top_route`:

- ``scan_out`` in func and mbist has a nominal output budget of 20 ps in place of 300 ps, since the chip reads those
  ports only in shift and capture; at 300 ps the last route read -262 ps at ``scan_out[29]``, whose register sits in
  partition 3. The sign-off's sdc check wants a maximum above zero, which the early run confirmed (44 of 44 items).
- The crossing entries name the core reset synchronizer as synthesis merges it into partition 0's, and scan_out's
  func and mbist paths from the APB request address; the crossings check passed 17 of 17 on the clock tree database of
  :doc:`top_route`.
- The route stage repairs hold to a margin of 5 ps (``ROUTE_HOLD_MARGIN_PS``), the clock tree stage still to 10 ps.

Hold margin at the clock tree (development build, dropped)
----------------------------------------------------------

A hold margin of 25 ps at the clock tree stage was tried first, to take up the 15 ps by which hold at FF fell on
global route wires in :doc:`top_route`. It was run in a development build on views written from the partition's clock
tree database, whose partitions came 36 to 45 ps after their groups at FF. Hold repair found 3,667 endpoints, inserted
5,531 buffers and stopped at the resizer's buffer limit (``RSZ-0060``). The margin went back to 10 ps.

Stages
------

::

    place: worst setup slack -85.7 ps, total negative slack -254.3 ps, 7 endpoints failing
    scan: chain 0 (scan_in[32]) 1463 flops, chain 1 319, chain 2 327 (296 and 31, 1 lockup latch), chain 3 326
    scan: slack in ps, SS setup 0.3 (total 0.0) hold 22.5 (total 0.0), FF setup 182.4 (total 0.0) hold 1.5 (total 0.0)
    cts: repaired, SS clock arrivals in ps, channel 0 group 632.0 partition 622.7 (-9.3), channel 1 group 635.8
      partition 599.0 (-36.8), channel 2 group 616.2 partition 581.4 (-34.7), channel 3 group 618.8 partition 581.6 (-37.2)
    cts: repaired, FF clock arrivals in ps, channel 0 group 345.8 partition 382.4 (+36.6), channel 1 group 366.2
      partition 384.7 (+18.5), channel 2 group 369.5 partition 389.6 (+20.1), channel 3 group 386.2 partition 405.4 (+19.1)
    cts: slack in ps, SS setup -77.4 (total -523.2) hold 10.3 (total 0.0), FF setup 189.2 (total 0.0) hold 10.0
      (total 0.0), failing endpoints 11 setup 0 hold, violations 8 slew 0 capacitance

The clock tree stage took 46 minutes and inserted 1,945 hold buffers for 1,218 endpoints; hold is met at both corners.
Setup at SS misses on the east and west handshake inputs into the partitions::

    mc2_feed_ready (in) -> input563 (BUFx12f) -> _8094_ (AND2x6) -> u_part2/mc_feed_ready   -77.4 ps
      330.0 ps input delay, 109 ps through the top, 223.3 ps setup at the partition's pin in its view

The partition's view asks 223.3 ps at its pin, and the top's 330 ps budget leaves the gate and wires between pin and
partition 32 ps, where they take 109. The top's first pass through its tree read -26.2 ps on the same database
kind with other paths worst; this run is at eight threads, so its placement differs.

Route
-----

::

    route: global route, overflow 17
    route: global route before repair: slack in ps, SS setup -300.0 (total -5761.6) hold 34.6 (total 0.0), FF setup
      -3.2 (total -3.2) hold 3.4 (total 0.0), failing endpoints 43 setup 0 hold, violations 128 slew 0 capacitance
    route: after timing repair, overflow 89
    route: global route after repair: slack in ps, SS setup -263.3 (total -2989.5) hold 34.6 (total 0.0), FF setup
      -1.0 (total -1.0) hold 5.1 (total 0.0), failing endpoints 28 setup 0 hold, violations 60 slew 0 capacitance

Global routing left an overflow of 17, against 315 in :doc:`top_route`, and hold on global route wires met the margin
without a repair, so the stage reached detailed routing in ten minutes. The stage writes its timing reports only at
its end, so the setup paths at global route were not read. Detailed routing was running when this pass ended, and its
result is not known; the top has no routed database, GDS or sign-off run from this pass.

.. image:: top_rebuild_cts.png
   :width: 110
