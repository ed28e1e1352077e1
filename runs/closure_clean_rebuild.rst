Closure: both levels from a clean checkout, with the table's reset fix
======================================================================

The first build of both levels after the RTL change of C-36 (the pattern table across a core reset) and the flow
changes of C-37 and the top's partition-pin levelling, in a fresh clone of the repository with an empty build folder
(a link to an empty folder under /var/cache). It was meant as the clean ``make -k signoff``; the top stopped at its
global route, so neither the top's sign-off nor the own checks were reached.

How it ran
----------

The targets of ``make -k signoff`` were started one by one, so that the partition's sign-off could run beside the
top's flow (``signoff-top`` does not wait for ``views-part`` in make):

1. At ``01ed3d5``: ``make -k views-part``, and ``make -k synth-top`` beside it. The top's synthesis failed at once on
   a race: both processes unpacked the same kit Liberty file through one part file name, and one ``os.replace``
   found it gone. It was started again on its own and passed; ``e86eca7`` gives each process a part file of its own.
2. The clone was advanced to ``9db9ca5`` once the partition's views were written. The commits between change only the
   top's eco, the bench (a ``shift_fill`` run for the IR check), ``scripts/ir_levels.py`` and ``scripts/flow.py``,
   none of which the partition's stages read; the stamps of the top's synthesis stayed valid.
3. ``make -k signoff-part`` beside ``make -k signoff-top``. During the partition's sign-off the clone was advanced to
   ``6277f53`` (the pending list and the integration notes only).

Partition
---------

Stage times: synthesis 9 s, floorplan 5 s, grid 27 s, placement 124 s, scan 64 s, tree 218 s, route 1,495 s, eco
989 s, finish 146 s, views 99 s (53 minutes on 12 threads). The databases, netlist and views came out byte for byte
those of the partition whose eco removes buffer chains (:doc:`closure_part_unchain`; sha256 compared for
``scan/opb_part.odb``, ``finish/opb_part.odb``, ``views/opb_part.lef``, ``opb_part.v`` and the three Liberty views);
only the GDS differs, in its header.

``signoff run signoff/opb_part.toml -j 4 --record`` (``make signoff-part``), 22 minutes::

    SIGNOFF PASS opb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable only because the clone stands where the comparison's own folder is not found; ``signoff
lock`` in the working repository passes. Figures: setup +14.7 ps at SS (``simd_wb_grant`` to
``u_result_path.u_writeback.assembly[61]``), hold +7.9 ps at FF, port registers within 38.8 ps of their mean at SS
(limit 47.2 ps), IR 0.330% VDD and 0.306% VSS (limit 1.0%), gatesim 24 of 24 with the new bench, bench 15 of 15,
mutants with the two survivors listed in the README. ``runs/signoff.csv`` holds its figures.

.. image:: closure_clean_part.png
   :width: 45%

Top
---

Stage times: floorplan 8 s, grid 96 s, placement 193 s, scan 145 s, tree 473 s. The tree stage balanced the
partitions' clock pins to 1.1 ps at SS, and met setup (+5.2 ps at SS) and hold (+6.8 ps at FF) in func on placement
estimates. The route stage stopped before detailed routing::

    Error: route.tcl, 89 global route ends with an overflow of 191, see .../route/congestion_timing.rpt: no detailed route

The report it names was not written: the incremental routes after the repairs write none. The message now names the
first global route's report, which was written.

The first global route read 200 overflow, 148 of it on M6, all of it in four clusters of gcells at x 0 to 15 um and y
760 to 790 um: the west side strip beside the north end of partition 0, where partition 0's ``simd_rd_data`` and
``simd_wb_data`` pins stand (y 779 to 783 um), next to the top strip. Many gcells there have no capacity. The nets are
those pins' port buffers in the top strip (``input1281`` to ``u_part0/simd_rd_data[24]``) and spine wires from the top
strip down to channel 1 (``part_op_pattern[*]``). Against the top of :doc:`closure_top_input_hold`, which routed with
no overflow from the same floorplan and settings: 97 of partition 0's ``simd`` pin connections end at cells in the
top strip (66 there), and global placement left 6,195 cells in the side strips (6,236 there), so more of partition 0's
port buffers were placed in the top strip and their wires converge on the strip's corner. The netlists differ only
by the table's change (one register and the enable and acknowledge logic in the top strip).

One probe on the tree stage's database, a global route with 50 congestion iterations in place of 10 (a scratch run
of ``flow/top/route.tcl``, stopped after its global route): overflow 433, so more iterations are not the remedy.

The fix (C-38, ``flow/top/place.tcl``): after global placement, each port buffer of a port on a side edge that stands
in the top strip goes back beside its port, and stays there as a resident of the strip. A scratch run of the top's
placement, scan, tree and route stages with it, from this build's grid database, outside the build folder
(``/var/cache``, with the flow's settings): 106 port buffers moved; placement and tree figures as in this build
(func SS setup +1.9 ps placed, +5.2 ps after the tree; FF hold +6.8 ps); global route overflow 0, after the design
repair 0 and after the timing repair 0; M6 demand 21,655 against 26,200 here. Setup at SS on the global route's
estimates before repair read -99.6 ps. Its detailed route then finished with 0 violations, and the route stage's
one-corner tables read:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - hold at FF (ps)
   * - func
     - -60.5 (5 endpoints)
     - -12.2 (101 endpoints)
   * - mbist
     - -113.1 (14 endpoints)
     - -12.9 (111 endpoints)
   * - shift
     - met (+1,905.8)
     - -26.2 (38 endpoints)
   * - capture
     - met (+548.9)
     - -26.2 (38 endpoints)

with 79 pins over the slew limit at SS, which is what the top's eco repairs (the route stage of
:doc:`closure_top_input_hold` read -100.4 ps setup on one endpoint, -20.6 ps hold on 160 and 95 pins over the slew
limit). That database is a scratch one, outside the build folder; the eco, finish and sign-off were not run on it.

The top's eco, finish and sign-off and the own checks did not run at this commit.

Checks made on other databases
------------------------------

* The sign-off's ``gatesim`` on the top's scan-stage netlist of this RTL (a second clone at ``01ed3d5`` with the same
  partition views, ``signoff run signoff/opb_top.toml --only gatesim -D top_final=scan``): 24 of 25 items passed,
  among them the mbist run from the all-ones state and from the random ones that failed on the earlier finished top;
  the 25th was the stale pending row for C-36, since removed.
* The new bench check (no table macro access while ``rst_core_n`` is low) on the finished netlist of
  :doc:`closure_top_input_hold` (the old RTL), mbist from all ones: it failed as it must, 5 accesses in the power-up
  reset and 3 at 7.125 us in the core reset after the scan unload, where the table read-back then failed.
* The IR own check with its new shift stimulus on the finished databases of :doc:`closure_top_input_hold`: PASS.

  .. list-table::
     :header-rows: 1

     * - case
       - level
       - VDD drop %
       - VSS drop %
       - share %
     * - workload
       - partition (u_part2)
       - 0.382
       - 0.344
       - 1.0
     * - workload
       - top
       - 1.096
       - 1.109
       - 1.4
     * - workload
       - sum
       - 1.478
       - 1.453
       - 2.4
     * - shift
       - partition (u_part0)
       - 0.056
       - 0.057
       - 1.0
     * - shift
       - top
       - 0.331
       - 0.292
       - 1.4

* The eco's new partition-pin levelling on the finished top of :doc:`closure_top_input_hold` (a session with both
  corners' SPEF): partition clock pins 470.3, 479.5, 480.0 and 463.1 ps at SS (322.7 to 337.8 ps at FF) before; one
  delay buffer on partition 3, a second taken out again since it left partition 3 11.4 ps late at SS; spread 9.7 ps at
  SS and 9.1 ps at FF after.
* The far-sink buffer of the partitions' reset synchronizers fed ahead of the leaf driver, on the routed top of
  :doc:`closure_top_input_hold` before its eco with placement-estimated wires: partition 1's synchronizer at 1,068.0 ps
  in place of 1,086.8 ps, the other three at 1,036.8 to 1,042.4 ps.
* Flat timing's setup miss on that top (-28.7 ps at SS on ``u_part3`` grant paths): the flat session's budget
  reference is the mean clock arrival over every register of the flat design, which the partitions' 18,956 registers
  (means 689 to 705 ps by partition) set later than the top's own 2,443 registers (about 681 ps) that the top's
  sign-off on views averages; with partition 3 the earliest partition, its grant inputs lose about 20 ps there. The
  pin levelling above addresses partition 3's part of it.
