Partition clock tree
====================

The clock tree of ``opb_part`` was built on the stitched and placed partition (4,733 scan flops, 20 clock gates, six
``fakeram7_64x256``), with ``sdc/opb_part/flow.sdc`` and the SS and FF corners loaded in one session. Arrivals below
are the late arrival of the rising edge at SS, on wires estimated from placement.

Buffers and wire model
----------------------

With the RVT ``BUFx12f``, ``BUFx8`` and ``BUFx4f`` and the clock wires modelled on M5, the tree put the registers
between 382 and 450 ps, mean 412 ps. The same tree in LVT buffers brought the mean to 334 ps, and a buffer distance of
40 um to 323 ps, with the registers between 297 and 352 ps and none more than 30 ps from the mean:

.. list-table::
   :header-rows: 1

   * - buffers
     - buffer distance
     - registers (ps)
     - mean (ps)
     - standard deviation (ps)
   * - RVT
     - default
     - 382 to 450
     - 412
     - 9.9
   * - LVT
     - default
     - 309 to 366
     - 334
     - 9.3
   * - LVT
     - 40 um
     - 297 to 352
     - 323
     - 9.2

Most flops sit behind the clock gates, whose own subtrees set the insertion delay. Copying each gate once for every 32
or 64 of its registers, so that a gate would sit among its flops, was tried and dropped: the tree builder clusters
gates as macro sinks four at a time over up to 94 um, and the registers spread to 276 to 433 ps.

Macro clock
-----------

The SRAMs are taken off the clock net while the tree is built and hung on it afterwards, each through a buffer of its
own, tapped where the macro's clock comes about 40 ps ahead of the registers that drive its inputs. Two faults of the
first versions were found in the runs:

- The first version tapped any net of the tree, and put ``u_stage_hi`` and ``u_stage_lo`` on nets behind clock gates.
  Taps are now taken only from the tree above the gates.
- With the buffer beside the macro, the long wire from the tap loaded the tree's delay nets, and the latest register
  moved from 352 to 390 ps. The buffer now sits beside the tap's driver and drives the wire itself; the registers'
  range no longer moves when the macros are hung::

    cts: tree built, registers clocked 298.4 to 380.8 ps at SS, mean 336.7 ps
    cts: u_bank_p_hi.u_macro clocked at 307.7 ps from net delaynet_16_clk, target 311.1 ps
    cts: u_bank_q_hi.u_macro clocked at 318.6 ps from net delaynet_15_clk, target 311.1 ps
    cts: u_stage_lo.u_macro clocked at 299.6 ps from net delaynet_19_clk, target 300.1 ps
    cts: macros hung, registers clocked 298.4 to 380.8 ps at SS, mean 336.7 ps

The stage reported the macros 32 to 44 ps ahead of their drivers' mean, against the 40 ps planned, from its own log
of an earlier database. The review of the floorplan changes measured the database of commit ``42052eb`` again: 1.3 to
55.1 ps at SS against each macro's mean driver, and against the earliest driver at FF a lag for five of the six macros
(-4.3 to -30.5 ps), so hold buffers stand in the macros' input cones (FP-2 in the design review).

Repair
------

The constraints were read again with ``::clock_tree_built`` set, so the port delays count from the registers' mean
arrival, and setup, then hold with 10 ps of margin, were repaired at both corners. The chains' shift paths are timed
in the same session, since ``flow.sdc`` leaves ``scan_en`` free::

    0*    | ... | -239.522 | -2334.0 | -73884.1 | 1600 | _32833_/ENA
    final | ... |  -18.539 | -1956.3 |  -4369.7 | 1148 | u_stage_lo.u_macro/wd_in[64]
    [INFO RSZ-0046] Found 2198 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4681 hold buffers.
    cts: SS setup -18.6 ps (total -4373.6 ps), hold 21.7 ps (total 0.0 ps), registers clocked 298.6 to 378.0 ps, mean 333.4 ps
    cts: FF setup 132.3 ps (total 0.0 ps), hold 9.6 ps (total 0.0 ps), registers clocked 173.1 to 237.1 ps, mean 195.9 ps

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after repair
   * - setup WNS at SS (ps)
     - -239.5
     - -18.6
   * - setup TNS at SS (ns)
     - -73.9
     - -4.4
   * - hold WNS, worst corner (ps)
     - -53.8
     - +9.6 (FF)
   * - hold buffers
     - 0
     - 4,681 (+2.6% cell area)

Every endpoint still failing starts at ``test_mbist``, which ``flow.sdc`` gives 443 ps of input delay as a stand-in for
shift mode's last 0.5 ns; the paths run through the BIST muxes into the macros' write data, which the 40 ps lead
shortens. The worst before repair was the write-back clock gates' enable: a gate is clocked a whole subtree (about
180 ps at SS) before its registers, and the enable comes from ``simd_wb_grant``. Most hold buffers sit behind the west
and east data inputs, whose minimum input delay is 0.

Not checked here: the port registers' spread against the sign-off's 47 ps (the latest register is 44 ps after the
mean at SS), clock slew at the typical corner, and timing with extracted wires.

Late enables and the second tree
--------------------------------

The run above was made before ``test_mbist`` got its own budget in ``flow.sdc`` (input delay 0 and a 1 ns maximum
delay to the partition's registers, as shift mode gives it). With that budget the worst endpoints became the enables of
the write-back clock gates, which come from ``simd_wb_grant`` and ``mc_feed_ready`` late in the cycle while the gate is
clocked a subtree ahead of its registers. Synthesis now leaves every register whose enable lies in the forward cone of
those two inputs with an enable mux (``SYNTH_UNGATED_FROM``; the list is ``build/part/synth/ungated.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - clock gates on every enable
     - ungated behind the late inputs
   * - registers with an enable mux
     - 0
     - 1,305
   * - cells at synthesis
     - 20,776
     - 22,900
   * - clock gates
     - 21
     - 17
   * - setup WNS at SS after repair (ps)
     - -58.7
     - +5.0
   * - hold buffers
     - 4,270
     - 2,724

Both runs in this table had the 25 um channel. The same netlist on the floorplan with the 35 um channel
(:doc:`part_route`), built at eight threads on commit ``a958e73``, gave::

    cts: SS setup 0.9 ps (total 0.0 ps), hold 18.6 ps (total 0.0 ps), registers clocked 255.0 to 395.4 ps, mean 300.8 ps
    cts: FF setup 144.0 ps (total 0.0 ps), hold 9.9 ps (total 0.0 ps), registers clocked 142.2 to 277.8 ps, mean 180.4 ps
    [INFO RSZ-0032] Inserted 3603 hold buffers.

With the east macros moved onto their M4 tracks (commit ``6727363``, :doc:`part_route`), the same stage gave::

    cts: SS setup 10.5 ps (total 0.0 ps), hold 17.4 ps (total 0.0 ps), registers clocked 259.4 to 384.5 ps, mean 303.5 ps
    cts: FF setup 141.9 ps (total 0.0 ps), hold 9.8 ps (total 0.0 ps), registers clocked 147.9 to 263.0 ps, mean 179.9 ps

With the macros of a column 0.48 um apart and the macro clocking shared with the top (commit ``42052eb``)::

    cts: SS setup 10.1 ps (total 0.0 ps), hold 17.4 ps (total 0.0 ps), registers clocked 257.1 to 354.2 ps, mean 303.6 ps
    cts: FF setup 143.7 ps (total 0.0 ps), hold 9.9 ps (total 0.0 ps), registers clocked 146.7 to 241.9 ps, mean 180.6 ps

In the two earlier of these runs the registers spread over 125 to 140 ps at SS, against 80 ps in the first tree: the ungated registers hang on the free
branch of the tree, which the builder balances only coarsely against the gated ones. Skew at the port registers is
judged by the sign-off's clocks check on the routed database.

.. image:: opb_part_cts.png
   :width: 400
