Integration notes
=================

``opb_top`` is the matrix operand buffer of one compute unit. It is placed between the register files of the unit's
four SIMDs, which meet its west edge, and the unit's four matrix cores, which meet its east edge. It holds four copies
of the hardened partition ``opb_part``, stacked north to south, and a strip at its north end with the sequencer, the
pattern table, the APB slave, memory BIST control and the clocking. Its ports, registers and link rules are specified
in :doc:`interface`, and its floorplan, clocking and power plan in :doc:`specification`. This chapter gives what chip
integration needs beyond them.

The design is not signed off. The partition has been rebuilt on the closure changes and run whole through the
sign-off, which passes every check but hold at FF on three inputs and one slew pin (run *Closure: the partition
rebuilt with the flow timed as the sign-off*, ``25f9d15``). The top has been built only through its clock tree on that
partition's views, so the top's figures come from the first full pass or from development builds and are marked as
such. Figures name the run record (by title, with the commit of its row in the run table) or the flow setting that
they come from. No figure in this chapter has been measured on the final databases.

Outline and layers
------------------

Both outlines are fixed settings of the flow. The top's floorplan script places the partitions from the south edge on
a grid of 8.64 um (the least common multiple of the row height and the M4 and M6 track pitches), so the partition's
height of 194.4 um and the channel setting of 10 um give a period of 198.72 um. The side strips and the top strip take
what the partitions leave of the die.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - item
     - figure
     - source
   * - ``opb_top`` die
     - 147.96 x 851.85 um (126,040 um2, goal 126,100 um2)
     - top floorplan settings, locked limits
   * - ``opb_part`` die
     - 139.374 x 194.400 um (27,094 um2, goal 27,400 um2)
     - partition floorplan settings
   * - partitions
     - ``u_part0`` to ``u_part3`` in R0, partition 0 at the north. Partition k's origin is at x = 3.888 um,
       y = (3 - k) x 198.72 um
     - top floorplan script and settings
   * - channels between partitions
     - 4.32 um
     - derived from the settings as above
   * - side strips
     - 3.888 um on the west, 4.698 um on the east
     - derived from the settings
   * - top strip
     - 61.29 um, from y = 790.56 um to the north edge
     - derived from the settings
   * - first pass's die, for comparison
     - 147.15 x 830.52 um (122,211 um2), top strip 40 um, same partition positions
     - run *Top second pass: routed to GDS* (``bd80088``)

The partitions route M2 to M6 and block M1 to M6 over their area. The top routes signals on M2 to M7 and clock nets on
M4 to M7, and M7 is its only signal layer over the partitions. Power runs on M7 in pairs of 0.544 um straps about 11 um
apart, and on M8 and M9, which carry nothing else. No layer up to M9 is therefore free for chip wiring over the
block.

Pin map
-------

Pins lie on the die edge. The flow spreads the pins of a group evenly between two end points in the listed order, on the
layers given in turn, each snapped to the nearest track of its layer. The top's link ports are placed level with the
partition pins that they connect to, on the same layer and track, so their y positions follow the partition pin map
below. There are no pins on the south edge. Positions are those of the current settings and floorplan scripts. The first
pass's routed top (run *Top second pass: routed to GDS*, ``bd80088``) had the same 6,463 signal pins on the same edges
and layers, and its link and scan ports had the same y positions, since its partitions stood at the same places.

.. list-table:: ``opb_top`` pins
   :header-rows: 1
   :widths: 9 30 8 13 40

   * - edge
     - ports
     - pins
     - layer
     - order and position
   * - west
     - ``simd<k>_rd_*``, ``simd<k>_wb_*``
     - 4 x 1,040
     - M4, M6
     - level with partition k's west pins, y from (3 - k) x 198.72 + 2.0 um to (3 - k) x 198.72 + 192.4 um. Read data
       on M4 and write-back data on M6
   * - west
     - ``wop_*``
     - 33
     - M4, M6 in turn
     - top strip, between y 792.56 and 849.85 um, in name order from the south
   * - east
     - ``mc<k>_feed_*``, ``mc<k>_op_code``, ``mc<k>_res_*``
     - 4 x 527
     - M4, M6
     - level with partition k's east pins
   * - east
     - ``scan_in[8k+7:8k]``, ``scan_out[8k+7:8k]``
     - 4 x 16
     - ``scan_in`` M4, ``scan_out`` M6
     - in the channel north of partition k (the foot of the top strip for partition 0), over 3.92 um from 0.2 um above
       the partition's north edge at y = (3 - k) x 198.72 + 194.4 um, the bits of both ports in turn
   * - north
     - ``apb_*``
     - 81
     - M5
     - x 2.0 to 70.98 um, in name order from the west
   * - north
     - ``clk_apb``, ``clk_core``, ``clk_scan``, ``rst_apb_n``, ``rst_core_n``
     - 5
     - M5
     - x 70.98 to 76.98 um, in that order, above the middle of the die
   * - north
     - ``scan_en``, ``scan_in[35:32]``, ``scan_out[35:32]``, ``scan_phase``, ``test_mbist``, ``test_mode``
     - 12
     - M5
     - x 76.98 to 145.96 um, in that order
   * - over the die
     - ``VDD``, ``VSS``
     -
     - M9
     - the M9 straps, north to south over the whole die (see Power)

The west edge carries 4,193 signal pins, the east edge 2,172 and the north edge 98.

.. list-table:: ``opb_part`` pins
   :header-rows: 1
   :widths: 9 30 8 13 40

   * - edge
     - ports
     - pins
     - layer
     - order and position
   * - west
     - ``simd_*``
     - 1,040
     - M4, M6 in turn
     - y 192.4 down to 2.0 um, lane 0 at the north to lane 15 at the south. Within a lane the bits of
       ``simd_rd_data`` (M4) and ``simd_wb_data`` (M6) alternate. The handshakes and ``simd_wb_addr`` sit between
       lanes 7 and 8
   * - east
     - ``mc_*``
     - 527
     - M4, M6 in turn
     - y 192.4 down to 2.0 um, lanes 0 to 7 from the north, the bits of ``mc_feed_data`` and ``mc_res_data`` in
       turn, the handshakes, flags and ``mc_op_code`` between lanes 3 and 4
   * - north
     - ``seq_*``
     - 155
     - M5
     - x 2.0 to 68.69 um
   * - north
     - ``clk``
     - 1
     - M5
     - x 68.69 to 70.69 um
   * - north
     - ``bist_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mbist``
     - 136
     - M5
     - x 70.69 to 137.37 um, in name order
   * - over the die
     - ``VDD``, ``VSS``
     -
     - M6
     - the M6 straps, written in the abstract as pieces of 5.4 um

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. Its supply pins are the M9 straps, 2 um wide at a pitch of
6.25 um for each rail, which run north to south and reach both ends of the die. M8 carries straps of the same width and
pitch east to west. Straps of the two rails alternate with gaps of 1.125 um, and each rail's straps stand a quarter
pitch from the die's centre lines, so that the mesh is centred on the bump array. The partitions take their current from
the M7 straps that cross their M6 supply pins.

Bump map
~~~~~~~~

The bumps lie on one 50 um array centred on the die, with VDD and VSS alternating in a checkerboard. The analysis
models each bump as a 16 um pad fed at each crossing of an M9 and an M8 strap of its rail under the pad, which gives
three straps each way and 9 feed points a bump. On the current die the array has 3 columns and 17 rows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - column centres
     - x = 23.98, 73.98 and 123.98 um (columns 0 to 2)
   * - row centres
     - y = 25.925 + 50 r um for rows r = 0 to 16 (25.925 to 825.925 um)
   * - rail of a bump
     - VDD where r plus the column number is even, otherwise VSS. The four corners are VDD
   * - bumps
     - 26 VDD, 25 VSS
   * - feed points
     - 234 VDD, 225 VSS

``make bumps-top`` writes the map from the top's grid. The committed map in the sign-off configuration was written from
the power grid of the development build at ``899f069`` and matches only a top rebuilt on that grid. The first pass's
mesh had straps of 1.6 um at 8 um and fed each bump at 4 points (:doc:`specification`, Power, and run *Top static
drop at the first floorplan*, ``9140c6b``).
The drop figures assume bumps at these centres. The die is not a whole number of bump pitches, so where the block
is placed the chip's bump array must be aligned with them, with the same rail at each position.

Rail current
~~~~~~~~~~~~

Currents are at 0.7 V. The mean per bump divides the rail's current among its 26 VDD or 25 VSS bumps. At the
planning estimate each feed point carries at most 1.7 mA (:doc:`specification`, Power).

.. list-table::
   :header-rows: 1
   :widths: 40 11 11 10 10 18

   * - case
     - power
     - per rail
     - per VDD bump
     - per VSS bump
     - source
   * - planning estimate: 60 mW a partition, 3 mW a table macro, 16 mW of the top's cells
     - 262 mW
     - 374 mA
     - 14.4 mA
     - 15.0 mA
     - :doc:`specification`, Power
   * - the same at 1.25 times, where the drop limit is set
     - 327.5 mW
     - 468 mA
     - 18.0 mA
     - 18.7 mA
     - as above
   * - bench workload on the first pass's final netlists, 6 mW an active 64x256 macro, 3 mW an active 128x64
     - 240.9 mW
     - 344 mA
     - 13.2 mA
     - 13.8 mA
     - run *Own checks on the final netlists* (``bd80088``)
   * - scan shift with random fill on the same netlists, with all macros counted active
     - 163.7 mW
     - 234 mA
     - 9.0 mA
     - 9.4 mA
     - as above
   * - sign-off power check on the first pass's routed top, macro power from Liberty
     - 146.6 mW
     - 209 mA
     - 8.1 mA
     - 8.4 mA
     - run *Top second pass: routed to GDS* (``bd80088``)

The macros' chip enables toggled in shift in the first pass. They are now held off while scan enable is high, so the
shift case will count all macros idle at 0.2 mW. That case has not been run on the changed design.

IR drop shares
~~~~~~~~~~~~~~

The specification's limit is a static drop of 3% on each rail at 1.25 times the measured power, which is 2.4% at the
measured power. Because the drops of the two levels add, it is shared as 1.4% (9.8 mV) for the top and 1.0% (7.0 mV)
for the partition. Each level is analysed in two cases, the bench's sustained workload and scan shift with random
fill. The macro power in both cases is an estimate (6 mW for each active 64x256, 3 mW for each active 128x64 and
0.2 mW for each idle macro).

.. list-table::
   :header-rows: 1
   :widths: 48 9 9 8 26

   * - figure
     - VDD
     - VSS
     - share
     - source
   * - partition, sign-off ir on the rebuilt closure partition
     - 0.33%
     - 0.33%
     - 1.0%
     - run *Closure: the partition rebuilt with the flow timed as the sign-off* (``25f9d15``)
   * - top, current mesh, placed development build at the planned 262 mW (estimate)
     - 0.95%
     - 1.04%
     - 1.4%
     - :doc:`specification`, Power (``899f069``)
   * - top, current mesh, bench workload activity of the first pass's routed top
     - 0.99%
     - 0.98%
     - 1.4%
     - :doc:`specification`, Power
   * - top, first pass's mesh, sign-off ir at 146.6 mW
     - 1.30%
     - 1.39%
     - 1.9% then
     - run *Top second pass: routed to GDS* (``bd80088``)
   * - both levels summed, scan shift, first pass, macros counted active
     - 1.71%
     - 1.78%
     - 2.4%
     - run *Own checks on the final netlists* (``bd80088``)

The workload case on both levels' final databases has not been run since the mesh and the shares changed.

The grid above M9
~~~~~~~~~~~~~~~~~

The block's analysis holds each feed point at the supply voltage, and the two shares use the whole of the
specification's limit. Any drop in the bumps, the package or the chip's supply network above M9 therefore comes on
top of the block's figures. The chip's grid must provide:

* a bump at each position of the bump map, on the rail that the map gives, whose pad covers the three M9 straps of
  its rail in each direction (16 um in the model),
* the rail currents above, up to 18.7 mA on a VSS bump and 18.0 mA on a VDD bump at 1.25 times the planning
  estimate,
* no chip wiring on M8 or M9 over the block, since both carry the block's mesh.

Clocks
------

All clocks are defined in all four modes. The clock muxes are combinational, and case analysis on ``test_mode`` decides
which clock reaches each register group: ``clk_core`` (``clk_apb`` for the APB registers) in func and mbist, and the
shift phase ``clk_shift<k>`` for partition k and top register group k in shift and capture.

.. list-table::
   :header-rows: 1
   :widths: 17 30 12 14 27

   * - clock
     - source
     - period
     - used in
     - entry
   * - ``clk_core``
     - the chip's core clock, north pin
     - 943 ps
     - func, mbist
     - port buffer and a trunk forked into equal branches down the stack, with a clock mux for each partition and
       register group in its channel
   * - ``clk_apb``
     - the chip's APB clock, north pin, asynchronous to ``clk_core``
     - 10 ns
     - func, mbist
     - port buffer and a buffered tree
   * - ``clk_scan``
     - the tester, through a test pin, north pin
     - 2.5 ns
     - the divider and the ``scan_phase`` register, in all modes
     - port buffer and a buffered tree
   * - ``clk_shift0`` to ``clk_shift3``
     - two-flop Johnson counter on ``clk_scan``, declared at ``u_clocking.u_phase<k>/Y``
     - 10 ns
     - shift, capture
     - phase k rises at 2.5k ns and is high for 5 ns. Each runs from the divider in the top strip to its channel
   * - ``scan_phase`` (output)
     - register on ``clk_scan``, timed as the forwarded clock ``clk_shift0_out``
     - 10 ns
     - shift, capture
     - shows the level of phase 0. It is held low in func and mbist

Paths between ``clk_apb`` and ``clk_core`` pass only through the request and acknowledge synchronizers, with address
and data held until the acknowledge, and are bounded to 0.9 ns with no hold check. The chip needs no timing between
the two clocks.

The top's clock insertion delay has not been measured on a final database, and the hand-off Liberty views will give
it. On the development build of the closure flow, after the tree, the four partitions' clock pins were reached at
431.3 to 432.2 ps at SS and 281.7 to 282.6 ps at FF (run *Closure: the top's chains, trunk and hold repair on a
development build*, ``430752b``, on the RTL before the closure changes and the first pass's partition views).

Resets and modes
----------------

``rst_core_n`` and ``rst_apb_n`` are active low, asserted asynchronously and released through two-flop synchronizers
in the reset's clock domain. A reset of one domain leaves the other running. The ports' behaviour in each reset is
given in the Resets section of :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 20 32

   * - mode
     - ``test_mode``
     - ``test_mbist``
     - ``scan_en``
     - resets
     - use
   * - func
     - 0
     - 0
     - 0
     - free
     - normal operation
   * - mbist
     - 0
     - 1
     - 0
     - free
     - BIST engines run all macros at speed, functional ports idle
   * - shift
     - 1
     - 0 or 1
     - 1
     - both held high
     - scan load and unload at 100 MHz on each phase
   * - capture
     - 1
     - 0
     - pulsed 0
     - both held high
     - stuck-at capture on the shift phases

``test_mode`` and ``test_mbist`` are static. ``test_mbist`` changes only while ``rst_core_n`` is asserted, except
that with ``test_mbist`` held at 1 ``test_mode`` may change while all three clocks are stopped. With ``test_mode``
high, ``test_mbist`` may change only after ``clk_scan`` has been stopped for 10 ns, and ``clk_scan`` must stay
stopped for 10 ns after the change. While ``test_mbist`` is high all functional valid and ready outputs are low, in
any mode.

Reset
~~~~~

1. With ``test_mode``, ``test_mbist`` and ``scan_en`` low, assert ``rst_core_n`` and ``rst_apb_n``.
2. Release them. The handshake outputs (``wop_ready``, ``simd<k>_rd_ready``, ``simd<k>_wb_valid``,
   ``mc<k>_feed_valid``, ``mc<k>_res_ready``) are low from the assertion of ``rst_core_n`` until the core run flag
   rises, 12 core cycles after the core's synchronizer releases.
3. Before accessing a core register, read APB_STATUS (three wait states) until CORE_RESET is 0. An access to a core
   register while CORE_RESET is set ends with ``apb_pslverr`` high.

A core reset keeps the pattern table, resets the BIST programs to March C- and clears the BIST results. No table
macro is enabled at a core edge while ``rst_core_n`` is low, except at the first edge after it falls, which still
makes an access issued before it. A table write is acknowledged two core cycles after its macro edge, so a table
access that ends without ``apb_pslverr`` has been performed; one overtaken by a core reset ends with ``apb_pslverr``
and may or may not have been performed, so read the entry back.

Test mode
~~~~~~~~~

The clock muxes are combinational, so ``test_mode`` must change only while no mux output makes an edge.

1. Stop ``clk_core`` and ``clk_apb`` high. ``clk_scan`` is stopped, with the divider in its first state (phases 0
   and 1 low, phases 2 and 3 high), where ``test_mode`` low holds it.
2. Hold ``rst_core_n`` and ``rst_apb_n`` high for the whole of shift and capture. The test modes are timed with both
   resets inactive, so that scan controls every register.
3. Raise ``test_mode`` and start ``clk_scan``. If edge m is the first rising edge of ``clk_scan`` that samples
   ``test_mode`` high, phase 0 rises at edge m + 2 and phase k at edge m + 2 + k, and each phase repeats every four
   edges. ``scan_phase`` follows phase 0.
4. Shift and capture as described under Scan chains.
5. To leave, stop ``clk_scan`` with the divider in its first state, that is after a multiple of four edges from the
   start with ``scan_phase`` low, and stop ``clk_core`` and ``clk_apb`` low.
6. Assert ``rst_core_n`` and ``rst_apb_n``, at the latest as ``test_mode`` falls, lower ``test_mode`` and release the
   resets as after power-up.

Scan leaves every scanned register of the core domain as the chains loaded it, so the ports are undefined from the end
of scan until the resets act. The handshake outputs are low from the assertion of ``rst_core_n``. The APB side is reset
for two ``clk_apb`` edges when ``test_mode`` falls.

Memory BIST by APB
~~~~~~~~~~~~~~~~~~

Each partition has one engine for its six macros, and the top has one for the two pattern table macros. The engines
run at the core clock.

1. Assert ``rst_core_n``, raise ``test_mbist`` and release ``rst_core_n``.
2. Read APB_STATUS until CORE_RESET is 0.
3. If a program other than March C- is wanted, write it to BIST_PROGRAM0 to BIST_PROGRAM2. Write the engine enables
   to BIST_CTRL bits [4:1] (partitions 0 to 3) and [5] (table). The reset value 0x3E enables all five.
4. Write BIST_CTRL with START (bit 0) set and the enables.
5. Read BIST_STATUS until done (bit 16) is 1. Bits [12:8] show which engines have failed.
6. For each engine and macro, write BIST_SELECT and then read BIST_RESULT. The read waits in the core until 16 core
   cycles after the select write.
7. To leave, assert ``rst_core_n``, lower ``test_mbist`` and release the reset. This reset clears the results, so they
   must be read first.

In mbist, APB accesses to the pattern table end with ``apb_pslverr`` high and have no effect.

.. list-table:: BIST registers used above
   :header-rows: 1
   :widths: 14 16 70

   * - address
     - register
     - fields
   * - 0x020
     - BIST_CTRL
     - [0] START (reads 0), [4:1] partition engine enables, [5] table engine enable
   * - 0x024
     - BIST_STATUS
     - [4:0] busy (partitions 0 to 3, table), [12:8] fail, [16] done
   * - 0x028
     - BIST_SELECT
     - [2:0] macro, [6:4] engine (0 to 3 partitions, 4 table)
   * - 0x02C
     - BIST_RESULT
     - [6:0] addr0, [14:8] addr1, [16] valid0, [17] valid1, [18] overflow
   * - 0x030 to 0x038
     - BIST_PROGRAM0 to 2
     - program bits [31:0], [63:32], [95:64]. March C- is 0x83100805, 0x0330C60C, 0

A partition's macros are numbered 0 bank P low, 1 bank P high, 2 bank Q low, 3 bank Q high, 4 staging low and
5 staging high.

Memory BIST results by scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The results can also be unloaded by scan without a reset, since they are cleared only by a core reset and by a start.

1. After the run, keep ``test_mbist`` at 1. Stop ``clk_core`` and ``clk_apb`` high, with ``clk_scan`` stopped in the
   divider's first state, and raise ``test_mode``.
2. Shift the chains out with ``scan_en`` high. Capture is not used, because it is timed with ``test_mbist`` low.
3. Either stop ``clk_scan`` in the divider's first state and ``clk_core`` and ``clk_apb`` low and lower ``test_mode``,
   which returns to mbist without a reset (a program and start state loaded by scan can then be run, and core
   registers can be accessed once APB_STATUS reads CORE_RESET low),
   or leave test mode with both resets as after scan. In that reset, lower ``test_mbist`` before the clocks run: the table's BIST
   engine is not held off the macros after scan, so that a state loaded by scan runs from its first edge, and until
   the reset clears it its scanned state could write the table.

Port budgets
------------

Each port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. A budget counts from the mean clock arrival
at the block's registers of the port's clock, taken at each corner after the clock tree. An input budget is the latest
time after that edge at which the input may settle, and an output budget is the time before the next edge that the
output leaves to the chip. All minimum delays are 0. The registers on port paths must lie within 47.2 ps (5% of the
core period) of that mean.

.. list-table:: ``opb_top`` budgets
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ports
     - clock
     - modes
     - input
     - output
   * - ``simd<k>_*``, ``wop_*`` (west)
     - ``clk_core``
     - func, mbist
     - 400 ps
     - 380 ps
   * - ``mc<k>_*`` (east)
     - ``clk_core``
     - func, mbist
     - 330 ps
     - 330 ps
   * - ``apb_*``
     - ``clk_apb``
     - func, mbist
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out`` (chains idle)
     - ``clk_core``
     - func, mbist
     - 300 ps
     - 20 ps
   * - ``rst_core_n``, ``rst_apb_n``
     - none
     - func, mbist
     - 0.9 ns from the pin, no hold check
     -
   * - ``simd<k>_*``, ``mc<k>_*``, ``scan_in[8k+7:8k]``, ``scan_out[8k+7:8k]``
     - ``clk_shift<k>``
     - shift, capture
     - 2.5 ns
     - 2.5 ns
   * - ``wop_*``, ``scan_in[35:32]``
     - ``clk_shift0``
     - shift, capture
     - 2.5 ns
     - 2.5 ns
   * - ``apb_*``, ``scan_out[35:32]``
     - ``clk_shift3``
     - shift, capture
     - 2.5 ns
     - 2.5 ns
   * - ``scan_en``
     - ``clk_shift3``
     - capture (constant in shift)
     - 1.5 ns
     -
   * - ``test_mbist``
     - ``clk_scan``, over four scan periods
     - shift
     - 2.5 ns
     -

``test_mode`` is constant in all modes, ``test_mbist`` in func, mbist and capture, ``scan_en`` in func and mbist,
and both resets in shift and capture. The 20 ps on ``scan_out`` in func and mbist is nominal, since the chip reads
``scan_out`` only in the test modes.

In the partition a link port's external delay is the top's plus about 50 ps for the top's port buffer and wire at
SS. The north pins meet the top's spine registers in the channels. Flat timing across the hierarchy checks the sum.
The partition's ``clk`` is timed at 943 ps in func and mbist and at 10 ns in shift and capture.

.. list-table:: ``opb_part`` budgets
   :header-rows: 1
   :widths: 44 24 16 16

   * - ports
     - modes
     - input
     - output
   * - ``simd_*``
     - func, mbist
     - 450 ps
     - 430 ps
   * - ``mc_*``
     - func, mbist
     - 380 ps
     - 380 ps
   * - ``rst_n``, ``seq_*``, ``bist_*`` (north)
     - func, mbist
     - 300 ps
     - 300 ps
   * - ``seq_run``
     - func, mbist
     - 200 ps
     -
   * - ``scan_in``, ``scan_out``
     - func, mbist
     - 600 ps
     - 600 ps
   * - all ports
     - shift, capture
     - 3.0 ns
     - 3.0 ns
   * - ``test_mbist``
     - shift
     - 3.5 ns
     -

The first routed closure build of the partition was timed with 300 ps on ``seq_run``; the rebuilt partition with 200 ps.

Timing views
------------

The sign-off times each of the four modes at each corner in a separate session, on extracted parasitics with
propagated clocks. Setup uses 28 ps of uncertainty and hold 8 ps on all clocks. On-chip variation is a 5% derate early
and late. The ``fakeram7_64x256`` and ``fakeram7_128x64`` macros have a typical view only, so their cell delays are
derated by 10% each way, and figures at the macros are estimates.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - corner
     - conditions
     - checks
   * - SS
     - 0.63 V, 100 C
     - setup and hold in each mode
   * - FF
     - the kit's fast corner
     - hold in each mode
   * - TT
     - the kit's typical corner
     - clock slew at the clock pins (60 ps), cell power for the drop analysis

The constraints of each mode are ``func.sdc``, ``mbist.sdc``, ``shift.sdc`` and ``capture.sdc`` under ``sdc/opb_top``
and ``sdc/opb_part``, each sourcing the clocks, ports and crossings of its level. The flow times each mode at
placement, after the tree and after routing, one mode and corner a session.

``make handoff`` writes the views of each level under ``build/handoff/<level>/``. It has not yet been run on final
databases, so no figure in this chapter comes from those views.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - view
     - content
   * - database, GDS
     - the final database and the layout
   * - abstract
     - LEF with the pins above
   * - timing
     - Liberty at SS, TT and FF
   * - netlist
     - Verilog with and without supply pins
   * - parasitics
     - SPEF for each corner
   * - constraints
     - the SDC of each mode, as the sign-off read it
   * - manifest
     - size, checksum and commit of each file

Scan chains
-----------

Scan flops (``SDFHx1``) replace the functional flops except the reset synchronizers, the APB crossing's
synchronizers, the clock divider and the scan enable registers. ``SDFHx1`` has no Q output, so scan data leaves each
flop at QN and each link of a chain inverts. The RTL ties ``scan_out`` low, and the chains exist only in the netlists
from the scan stage on. The chains are stitched by location after placement. The flow writes each level's chains at
its scan stage (a line ``chain <k> <scan_in> <scan_out> <flops>``, then one cell a line, with a lockup latch as
``# lockup latch <name>``) and traces them again from the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 13 13 18 16 10 12

   * - chains
     - in
     - out
     - phase
     - flops
     - lockup latches
     - source
   * - partition k, chain j (32 chains)
     - ``scan_in[8k+j]``
     - ``scan_out[8k+j]``
     - ``clk_shift<k>``
     - 591 or 592, 4,733 a partition
     - none
     - run *Closure: the partition rebuilt to routing* (``43aab11``), balanced within one flop
   * - top chain k (4 chains)
     - ``scan_in[32+k]``
     - ``scan_out[32+k]``
     - starts on ``clk_shift0`` and crosses to 1, 2 and 3
     - 609, 609, 609 and 608
     - 3 a chain
     - run *Closure: the top's chains, trunk and hold repair on a development build* (``430752b``)

The top's chains each take a quarter of each register group's flops and cross only forward, through a
``DLLx1_ASAP7_75t_R`` lockup latch on the clock of the last flop before the crossing. Because the phases have 50% duty,
the latch stays closed for 2.5 ns past the next phase's edge. The APB registers are in group 3 but placed in the top
strip, so which of them ends a top chain follows the placement. No chain ends on the first stage of a synchronizer.
The top's chain lengths are from the development build and will change when the top is rebuilt. The first pass's top
had chains of 1,463, 319, 327 and 326 flops. A load or unload takes as many shift cycles as the longest chain, at
10 ns a cycle.

Scan enable
~~~~~~~~~~~

``scan_en`` is pipelined. It is sampled by one register for each phase on that phase's rising edge, clocked from its
group's clock mux, and that register drives the scan enable of partition k and top group k. The tester changes
``scan_en`` between phase 3's edge and phase 0's edge (1.5 ns after phase 3), so that all four registers sample the
change in the following round of edges. It takes effect at each group's next edge after that, one shift cycle after
the pin changes. The registers are cleared and gated by ``test_mode``, so they are constant in func and mbist. While
a group's scan enable is high none of its macros is enabled, so shift leaves the macros idle and their contents
unchanged.

Known limitations
-----------------

* The design is not signed off. The partition has SIGNOFF PASS from its whole sign-off with a hold margin at its
  read data and result data inputs (run *Closure: the partition with a hold margin at its data inputs*, ``f7e0b95``):
  setup +2.3 ps at SS, hold +7.5 ps at FF, port registers within 38.9 ps of their mean, IR 0.33%; its views are the
  ones the top was built on. The same partition with buffer chains removed by its eco also passed (setup +14.7 ps;
  run *Closure: the partition's eco removes buffer chains*), but no top has been built on its views.
* The top's whole sign-off reads SIGNOFF OPEN (run *Closure: the top on the views of the partition with the input
  hold margin*, eco of ``92664f4``): DRC, LVS, slack (setup +3.3 ps at SS, hold +1.6 ps at FF), electrical, crossings,
  levels and IR (1.12% VDD, 1.13% VSS) pass; the BIST gate simulation and one port register's skew (the partition 1
  reset synchronizer, 48.7 ps from the mean at SS against 47.2 ps) are open.
* After scan, the table's functional pin registers hold the chains' values until the core reset clears them; a
  register that test mode clears keeps them off the macros (C-36, fixed in the RTL after the gate-level BIST run of
  the first finished top wrote address 127 from them). The table's BIST engine is not gated that way (see Memory BIST
  results by scan). The partitions' macros are not gated either: a partition reset empties its banks, so their
  contents after a reset are not part of the interface.
* Flat timing of the finished netlists fails on setup at SS, -17.5 ps in func and -17.7 ps in mbist, at the east
  ``mc<k>_feed_ready`` inputs. Flat hold and the spread of the port registers about their mean are met.
* One spine result input of the top has 396.5 ps of slew at SS against the 320 ps limit.
* The clock muxes are combinational ``AO22`` cells, so ``test_mode`` may change only with the clocks stopped as
  described under Test mode. RTL simulation cannot show that the muxes make no glitch.
* The core side's request synchronizer is still cleared by the APB reset. The sign-off does not judge reset domain
  crossings, and the bench's reset runs pass.
* After a scan load, CORE_RESET follows the scanned run flag: a flag loaded high lets CORE_RESET fall after test mode
  while the core domain still holds scanned state, until the resets act.
* A read of BIST_RESULT within 16 core cycles of a BIST_SELECT write can only be reached in simulation by slowing
  ``clk_core``, since the APB crossing itself takes longer.
* The SRAM macros have typical views only, so timing at the macros is an estimate, and the macro power in the drop
  analysis is the specification's estimate.
* The top's drop estimate now draws each block's current along its supply pins, where the solver alone drew it at the
  middle of each pin shape. Most of the fall from the first pass's 2.2% comes from this change of model, and the
  sign-off's ir check models the blocks differently.
* While the feed is stalled the bank macro is read again in each cycle, and the staging macros repeat dropped reads
  while grants are withheld. Both cost macro power, not function.
