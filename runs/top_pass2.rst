Top second pass: routed to GDS
===============================

Two top builds ran side by side on the rebuilt partition's views (:doc:`part_rebuild`), both at eight threads.

Detailed routing of the last pass never ran
-------------------------------------------

The route stage of :doc:`top_rebuild` had not been in detailed routing when that pass ended, as its record says: it
had stopped at its first detailed routing command, since the installed OpenROAD refuses ``-bottom_routing_layer``
(``DRT-0509``). From commit ``d12852c`` the stage sets the detailed router's layers with ``set_routing_layers`` (M2 to
M7, the global router's empty M8 left out).

First build: the last pass's placement (stopped)
------------------------------------------------

``python3 flow/top/stages.py finish`` at ``d12852c`` reran only the route stage of :doc:`top_rebuild`, with the same
global route (overflow 17, then 89 after repair; SS setup -263.3 ps after repair). Its paths, read on the stage's
global route database, were of two kinds::

    u_part3/scan_in[5]     -263.3 ps  scan_in[29] on the north edge, 600 um down the side strip to partition 3
                                      on the lower layers (slews up to 442 ps on the way)
    u_part2/mc_feed_ready  -172.2 ps  the run-flag gate _8094_ placed 100 um north of port and pin

Detailed routing left 7,220 violations after its first iteration, then 1,710, 1,502, 643, 604, 592, 564 and 563, two
thirds of them in the east side strip at the mouth of the channel between partitions 0 and 1 (x 140 to 150 um, y 590
to 610 um, M3 and M5). It was not converging and was stopped after 2 hours; this build was dropped.

Second build: scan ports and handshake gates moved (commit ``399fcbb``)
----------------------------------------------------------------------

- Each partition's eight chains start and end on its north edge at its east end, so partition k's ``scan_in`` and
  ``scan_out`` ports moved from the north edge to the east edge, level with the channel north of partition k.
- Each gate that a port buffer feeds and that drives a partition's input (the run-flag gates on ``rd_valid``,
  ``wb_grant`` and ``feed_ready``, 20 in all) is placed beside the partition's pin after global placement, and stays
  in the side strip.

::

    place: 20 handshake gates moved beside their partitions' pins
    place: worst setup slack -48.3 ps, total negative slack -161.5 ps, 5 endpoints failing
    scan: chain 0 (scan_in[32]) 1463 flops, chain 1 319, chain 2 327 (296 and 31, 1 lockup latch), chain 3 326
    scan: slack in ps, SS setup 3.6 (total 0.0) hold 22.2 (total 0.0), FF setup 247.4 (total 0.0) hold 1.7 (total 0.0)
    cts: repaired, SS clock arrivals in ps, channel 0 group 625.1 partition 617.2 (-7.9), channel 1 group 647.6
      partition 602.6 (-45.0), channel 2 group 622.3 partition 582.1 (-40.1), channel 3 group 625.2 partition 603.0 (-22.2)
    cts: repaired, FF clock arrivals in ps, channel 0 group 343.1 partition 380.0 (+36.9), channel 1 group 370.9
      partition 386.4 (+15.5), channel 2 group 371.9 partition 389.8 (+17.9), channel 3 group 389.0 partition 417.2 (+28.2)
    cts: slack in ps, SS setup -32.1 (total -108.6) hold 10.5 (total 0.0), FF setup 182.2 (total 0.0) hold -10.4
      (total -10.4), failing endpoints 7 setup 1 hold, violations 16 slew 0 capacitance
    route: global route, overflow 4
    route: global route before repair: SS setup -139.5 (total -2398.1), FF hold -13.1 (total -36.3)
    route: global route after repair: SS setup -124.7 (total -857.1) hold 37.6, FF setup 140.2 hold 5.0,
      failing endpoints 15 setup 0 hold, violations 36 slew 0 capacitance
    route: 0 violations after detailed route
    finish: opb_top.gds with 307542 instances at the top, 114 cells under the partition
    finish: slack in ps, SS setup -222.3 (total -2803.1) hold 34.8 (total 0.0), FF setup 107.5 (total 0.0) hold -1.1
      (total -5.9), failing endpoints 25 setup 9 hold, violations 184 slew 0 capacitance

The clock tree stage took 29 minutes (46 in :doc:`top_rebuild`) and inserted 2,512 hold buffers for 1,127 endpoints.
After it, setup at SS missed only on the handshake inputs into the partitions (-32.1 ps, ``simd2_wb_grant``), and hold
at FF by 10.4 ps on ``mc3_feed_ready`` into partition 3, the same pin that misses setup by 10.4 ps: with the gate beside
the pin, the partition's view leaves that path no window. Global routing overflowed by 4 (89 in the first build), and
detailed routing reached no violation after 29 iterations (7,898 s for the stage). The clock tree pass on this build
was also run whole through the sign-off (``-D top_final=cts``), below.

Setup on the final stage's extraction (``build/top/finish/setup_SS.rpt``), worst first::

    bist_select_value[5] -> bist_result_value[17]   -222.3 ps  two wires of 240 and 310 ps between the top strip and
                                                               the partitions' BIST result pins, and the capture
                                                               register clocked 93 ps before the launch
    u_bist_control.part_result[47] -> bist_result_value[2]   -188.7 ps
    scan_in[35] -> spine_run[3]                              -108.6 ps  func mode; the top's chain 3 starts in
                                                               channel 3, 600 um from its port on the north edge

Hold at FF misses by up to 1.1 ps on nine spine registers (``part_op_pattern``, ``part_bist_program``). The 184 slew
violations are led by the clock muxes' select inputs (up to 1.2 ns at ``u_clock_mux_part3``), on the select nets that
follow ``test_mode``. The placement stage repairs those nets with their case analysis lifted; the route stage does
not, and the resizer leaves a net alone that the constraints hold constant, which is the likely cause (not tested).

.. image:: top_final.png
   :width: 110

Sign-off
--------

Whole run on this build's clock tree database
  ``signoff run signoff/opb_top.toml -D top_build=build/top2 -D top_final=cts -j 4`` (the build folder then had
  that name), at commit ``399fcbb``, without ``--record``: 33 minutes. ``SIGNOFF FAIL opb_top: 14 passed; failed:
  crossings, record; open: routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
  constrained, exceptions, levels``. Bench, coverage, mutants, gate simulation, equivalence, the RTL comparison and
  structure passed. ``crossings`` failed because the new placement ends the top's chain 3 on ``apb_prdata[7]``, a
  ``clk_apb`` register, and the ``[[crossing]]`` entry for chain ends named only the request address; with the read
  data named as well (commit ``83bb136``), ``--only crossings`` passed 16 of 16. ``record`` failed for want of
  ``--record``, which compares the figures with those of the first pass's clock tree run.

First whole run on the GDS (stopped)
  ``signoff run signoff/opb_top.toml -j 6 --record`` at commit ``c60233e``. It was stopped after 20 minutes once
  ``lvs`` had failed: ``opb_part is not drawn as in its library``. The flow's stock merge (``def2stream``) reads
  every GDS into one layout, and KLayout adds a cell's shapes to an existing cell of the same name: the partition's
  via cells were added to the top's via cells of the same names, some drawn otherwise (``VIA_VIA45_1_2_58_58``, 184 nm
  tall in the partition's GDS, came out 384 nm tall), and every standard cell was drawn twice. The top now streams its
  GDS with ``flow/top/merge_gds.py`` (commit ``bd80088``): the top's via cells are named apart, and the partition's
  copies of kit cells are read empty. Compared child by child, the merged partition cell now equals the partition's
  GDS. Before it was stopped, the run had passed routing, parasitics, corners, placement, grid, macros, equivalence,
  the RTL comparison, structure, crossings, bench, coverage and power, and read:

  - ``ir``: 1.30% on VDD and 1.39% on VSS against the top's 1.9%, so its pending row was stale and was removed;
  - ``slack``: setup in func and mbist at SS -222.3 ps (19 endpoints, ``bist_select_value`` to
    ``bist_result_value``), output setup -31.7 ps (``mc0_feed_valid`` from the reset synchronizer), hold at SS
    -10.4 ps (``wop_wb_base[0]`` into the sequencer), and hold at FF -45.4 ps on 876 endpoints (``mc3_feed_ready``
    into partition 3); the flow's own FF report after routing read -1.1 ps. In the sign-off the input reference at
    FF is 297 ps, and in the clock tree stage's FF report it was 322 ps: the flow, with SS and FF loaded in one
    session, appears to place the port reference at FF later than the sign-off does, one corner a session (not yet
    shown by a run with FF alone);
  - ``electrical``: 184 pins over 0.32 ns at SS, as in the flow's report.

Whole run on the GDS
  ``signoff run signoff/opb_top.toml -j 7 --record`` at commit ``bd80088``, on this build's final database and the
  GDS of the project's merge: 71 minutes, most of it DRC on 252 of the die's 1,260 windows.

  ::

      SIGNOFF FAIL opb_top (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical, levels;
        not applicable: frozen, antenna, rebuilt, faults, record

  Passed: lock, design, bench, coverage, mutants, gatesim (the top's final netlist with the partition's), size,
  equiv, rtl, structure, crossings, placement, macros, grid, routing, power (146.6 mW), ir (1.30% VDD, 1.39% VSS
  against 1.9%), lvs, corners, parasitics, sdc, constrained, exceptions and goals.

  ``drc`` failed, unlisted: 35,567 markers of ``V6.S.1-2-3`` (V6 spacing, 45 nm), 26,159 of them in the side strips,
  7,943 in the top strip and 1,465 in the channels, that is wherever the core grid feeds the top's rows by via stacks
  from M2 to M7, which ``add_pdn_connect`` makes without a ``-cut_pitch``. The grid has to be rebuilt, and the top
  from its grid on; the row is in ``signoff/pending`` for the next run. ``bumps.py`` was run again on this build's
  grid after the run (commit ``9dac5c0``); ``--only ir`` with the new map read 1.31% and 1.38%.

  ``slack`` (open): func and mbist at SS setup -222.3 ps (19 endpoints, ``bist_select_value`` to
  ``bist_result_value``), output setup -31.7 ps, hold -10.4 ps; at FF hold -45.4 ps on 876 endpoints. Shift and
  capture: setup -779.4 ps from ``test_mbist`` into partition 3 (the top bounds it to 0.9 ns and the partition's view
  asks more), hold -141.2 ps from the scan enable registers to the spine's SE pins (93 endpoints), and output hold
  -231.2 ps on ``apb_prdata`` (35 outputs).

  ``clocks`` (open): the partitions' reset synchronizers' second stages, which drive the handshake outputs, are up to
  64.8 ps from the mean of the port registers against 47.2 ps (1 to 3 of 48 registers at each corner), and clock
  slew at TT reaches 284.6 ps against 60 on six clock pins (``u_clocking.scan_en_q[3]``).

  ``electrical`` (open): 184 pins over 0.32 ns at SS, led by the clock muxes' select inputs.

  ``levels`` (open): the partition's own report says SIGNOFF OPEN.
