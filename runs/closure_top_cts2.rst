Closure: the top placed and given its tree on the rebuilt partition
===================================================================

``opb_top`` was built from the closure RTL's synthesis (``bd3778a``) to its clock tree on the views of the rebuilt
closure partition (:doc:`closure_part_rebuild`), with the flow of ``8c651d7`` at eight threads:
``python3 flow/top/stages.py cts``. Routing was not started, since it would not have ended within the session.

The floorplan placed the partitions in the fixed die of 147.96 x 851.85 um with channels of 4.32 um, side strips of
3.888 and 4.698 um and a top strip of 61.29 um, and 272 spine registers north of each partition. Placement met setup
in every mode at SS (+2.0 ps after repair, from -83.5 ps on 23 endpoints), with 21 pins over the slew limit at SS before
the tree. Scan swapped 2,500 flops and stitched four chains of 625 flops, each from group 0 through groups 1 to 3
with three lockup latches (382, 80, 74 and 89 flops from the groups in chain 0).

The tree took 22 minutes. After balancing and repair::

    cts: repaired, SS partition clock pins 431.2 430.1 430.8 429.9 ps, spread 1.2 ps
    cts: repaired, FF partition clock pins 282.2 281.1 282.0 281.2 ps, spread 1.1 ps
    cts: hold repair in func at FF, -45.6 ps (793 failing) before, 10.0 ps (0 failing) after, 2656 cells added, setup 211.1 ps
    cts: hold repair in shift at FF, -181.2 ps (38 failing) before, 10.0 ps (0 failing) after, 618 cells added, setup 2161.3 ps
    cts: func SS setup -5.0 ps (total -18.0 ps, 4 failing), hold 38.8 ps (total 0.0 ps, 0 failing), 0 pins over the slew limit
    cts: mbist SS setup -12.4 ps (total -47.8 ps, 4 failing), hold 38.8 ps (total 0.0 ps, 0 failing), 0 pins over the slew limit

Hold is met in every mode at both corners, with the scan enable registers' hold at 17.3 ps and the ``apb_prdata``
outputs' at 10.8 ps at FF. Setup at SS was +11.2 ps before the hold repair and -5.0 ps (func) and -12.4 ps (mbist)
after it, on the four ``mc*_feed_ready`` inputs into the partitions: the repair at FF, which sees no setup at SS,
delayed the east inputs that the partition's budget leaves 50 ps of wire. The highest clock pin slew is 94.0 ps at SS
on a pattern table macro's clock pin, against the sign-off's 60 ps at TT, which this stage does not time. Neither is
fixed yet, and the top's routing, eco and sign-off are the next work.

.. image:: closure_top_cts2.png
   :width: 110

The top after its tree: the top strip with the table macros, the four partitions and the channels between them.
