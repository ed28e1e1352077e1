Closure: the top on the views of the partition with the input hold margin
==========================================================================

``opb_top`` rebuilt from its floorplan with ``python3 flow/top/stages.py eco THREADS=8`` on the views of the partition
that passed its sign-off with a hold margin at its data inputs (:doc:`closure_part_input_hold`; ``build/part/views``),
with the flow of ``f7e0b95`` from the floorplan to the eco, then finish and views (``flow/top/stages.py views_top``).
A first start of the same build on the views written before that partition's second eco (``build/top_pih``) was
stopped in its detailed routing once the final views were written; its tree stage is quoted below where it differs.

Runs
----

Figures from each stage's log; "one-corner tables" are the stage's sessions of one mode and one corner, timed on the
extracted wires as the sign-off times them.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - tree (9 minutes)
     - hold repair at FF in func 464 cells (-46.1 ps on 129 endpoints before), in shift 605 cells; the top built on
       the signed-off partition's views before the margin had needed 2,805 cells in func (-46.1 ps on 869 endpoints);
       func setup at SS -7.4 ps on the four ``simd*_wb_grant`` inputs into the partitions (the first start: +9.4 ps,
       its port registers' mean 14 ps earlier at SS and its grant buffers ``BUFx6f``)
   * - global route
     - overflow 0 before and after each repair; setup at SS -46.2 ps on global route estimates after repair
   * - detailed route (48 minutes in all)
     - 0 violations
   * - route stage, one-corner tables
     - func SS setup -100.4 ps on one endpoint: a scan path of the chain crossing from ``part_op_pattern[56]`` to
       ``request_addr[9]/SI`` under the 900 ps crossing bound, 12 wire buffers long; FF hold -20.6 ps on 160 endpoints
       (-34.4 ps on 2,138 for the top on the signed-off partition's views); 95 pins over the slew limit at SS; the
       partitions' clock pins at 437.1 to 458.3 ps at SS (spread 21.2 ps)
   * - eco (39 minutes)
     - channel 0's group levelled with one delay buffer; 10 clock buffers; buffers beside ``scan_phase`` and
       ``test_mbist``; 87 buffers halfway along the wires over the slew limit; round 1 rerouted 307 nets with 0
       violations; the fast-corner check found 177 endpoints under 5 ps and inserted 222 buffers, and round 2 rerouted
       512 nets with 0 violations; three partition inputs were left (``u_part2/mc_feed_ready`` -3.2 ps,
       ``u_part0/simd_rd_valid`` -2.9 ps, ``u_part1/mc_feed_ready`` -2.4 ps), since the eco's own session, with both
       corners loaded, read 15 to 21 ps of setup there, which paid for no buffer
   * - finish, one-corner tables
     - func SS setup +4.6 ps, mbist SS +4.8 ps; FF hold -2.7 ps in func and -3.2 ps in mbist on those three pins;
       shift and capture met (FF hold +2.8 ps); 2 pins over the slew limit at SS (``eco_slew_449012/A`` 0.353 ns, the
       input of a halfway buffer, and ``wire7441/A`` 0.345 ns)

The eco's reroute converged for the first time at the top: the side strips held far fewer hold buffers, since the
partition now takes the read data's and result data's hold itself.
