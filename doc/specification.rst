Rustaq-OPB specification
========================

Rustaq-OPB is the matrix operand buffer of one GPU compute unit. It sits between the vector register files of the
unit's four SIMDs on its west edge and the four matrix cores on its east edge. Register rows arrive from the register
files as 512-bit half rows, pass through cross-lane permute stages into systolic feed order, and are written into
ping-pong banks. From the banks one 256-bit BF16 feed word per cycle streams to each matrix core. FP32 results return as
256-bit words, are dealt back to register lane order, held in a staging buffer and written back as half rows whenever the
register file grants a write port.

The block is built in ASAP7 at a core clock of 1.06 GHz (943 ps). It is hierarchical: the top level ``opb_top`` holds
four copies of the hardened partition ``opb_part`` (``u_part0`` to ``u_part3``, one for each SIMD), the wave-op
sequencer, a table of 128 swizzle patterns loaded over APB, the APB slave on its own clock, memory BIST control and the
clocking for functional, scan and BIST modes. Ports, registers and the rules that verification needs are in
:doc:`interface`. The design review is in :doc:`design_review`.

The RTL is frozen at commit ``8b2fe9f``. A later change to ``rtl/`` needs a reason from a report, a review or a
failing test, and is named with that reason in its commit.

Data flow
---------

A register row is 32 lanes of 32 bits. It arrives as two half rows of 16 lanes, one half row per transfer. A tile is 64
half rows and fills one bank: bank row r holds half row r, lanes 0 to 7 in the bank's low macro and lanes 8 to 15 in its
high macro, each a ``fakeram7_64x256``. The feed reads bank row 0 low, row 0 high, row 1 low and so on, so a tile is 128
feed words.

The feed takes a tile every 128 cycles, while a tile can be written in 64. The register file link therefore needs only
half rate, and the two banks hide the fill: while bank P feeds, bank Q fills, and the roles swap at each tile boundary.
The result side mirrors this at one word per cycle. Two result words make one write-back half row, so the register file
must grant a write in half the cycles.

Partition
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - registers on the path
   * - input
     - west link, one half row per cycle at most; ready rules in :doc:`interface`
     - input register at the west pins
   * - permute
     - S stages over the 16 lanes of a half row, stage s taking each output lane from one of W lanes at distance W**s;
       each stage keeps the selects of the op it works on
     - S, the last being the bank write data register beside the macros
   * - banks
     - P and Q, two ``fakeram7_64x256`` each, written 512 bits a row in one cycle
     - macro
   * - bank read
     - reads the feeding bank low, high, low ..., with the bank select and BIST muxes in the macro read cycle
     - read register
   * - feed
     - east link with two skid entries, first and last flags, and the op's matrix operation
     - feed register at the east pins
   * - result
     - east link, one 256-bit word per cycle
     - input register at the east pins
   * - staging
     - 64 entries of 512 bits in two ``fakeram7_64x256``, even words low and odd words high
     - macro
   * - write-back
     - assembly register for an entry's two halves, lane deal by wiring, output register with the address until the
       grant; the write-back queue of four ops
     - assembly and output registers
   * - BIST
     - one engine for the six macros, a pipelined comparator and failed-address registers for each macro
     - two compare stages
   * - tile control
     - ping-pong state, ready and hold rules, feed scheduling across tile boundaries, op bookkeeping
     -

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Counting from the cycle in which a tile's last half row is on the west pins (cycle 0), the half row is in the input
register after edge 1, passes the permute registers at edges 2 to S + 1 (the last is the write data register), and is
written at edge S + 2. The tile is then complete, and its first read is issued in the same cycle, so the macro reads at
edge S + 3, the read register takes the word at edge S + 4 and the feed register at edge S + 5. The first word is on the
east pins in cycle S + 5: 7 cycles for W = 4 or 8 and 9 for W = 2, within the required 10. The figure is a design
constant and holds for tiles that meet no contention. Under contention the tile's first word follows the previous tile's
last word in the next cycle.

Ready and the tile boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ready for the next tile rises S + 1 reads before the draining bank's last read. With no stall, a half row accepted in
that cycle is written at edge S + 2, one cycle after the last read, and a tile sent at the minimum link rate (64 half
rows within 128 cycles) is complete when the other bank's 128 reads have been issued. Its first word then follows the
other bank's last in the next cycle, so the feed never idles. When the matrix core stalls the feed in between, the first
write of the new tile waits for the draining bank's last read, and the write pipeline and ready hold behind it.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - APB slave
     - on ``clk_apb``; ID, status and configuration registers of its own, and a request and acknowledge handshake
       through two-flop synchronizers to the core registers. Its registers are reset by ``rst_apb_n`` alone. The core
       reset reaches it through a reset synchronizer that releases six APB edges after ``rst_core_n`` rises, so the
       synchronized run flag, stale for up to three edges, shows the core's reset before that release
   * - pattern table
     - two ``fakeram7_128x64``, low and high half of 128 patterns; a sequencer read wins over an APB access
   * - sequencer
     - wave-op input register, two ops queued for each SIMD, op descriptor and pattern sent to the partitions, one
       credit for each partition's descriptor slot
   * - spine
     - one registered bus down the stack, a stage in each channel, so that partition k sees a descriptor k cycles
       after partition 0; an upward spine of one register per group returns op and BIST status
   * - BIST
     - an engine for the two table macros, and start, program and result collection for the partitions' engines. Each
       partition's result word comes up the upward spine one register a channel and lands in a register beside the
       engine select, so no path crosses the stack in one cycle. A read of BIST_RESULT waits until 16 cycles after
       the last BIST_SELECT write (11 are needed for partition 3)
   * - clocking
     - the scan clock divider, clock muxes for each partition and register group, reset synchronizers, the run flag
       that stretches the core reset, and the per-phase scan enable registers. The run flag of each partition and its
       reset synchronizer go to the partition's ``seq_run`` pin, and the partition gates its own handshakes with it,
       so the handshake ports of the top are wired straight to the partition pins

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - binds in
   * - ``clk_core``
     - port
     - 943 ps
     - func, mbist
   * - ``clk_apb``
     - port, asynchronous
     - 10 ns
     - func, mbist
   * - ``clk_scan``
     - port
     - 2.5 ns
     - every mode
   * - ``clk_shift0`` to ``clk_shift3``
     - Johnson counter on ``clk_scan``, declared on a buffer or inverter after each register; phase k rises at
       2.5k ns and is high for 5 ns
     - 10 ns
     - every mode

Every clock is defined in every mode, and case analysis on ``test_mode`` selects which one reaches each register group
through its clock mux: ``clk_core`` (``clk_apb`` for the APB group) in func and mbist, ``clk_shift<k>`` in shift and
capture. The shift phases are 2.5 ns apart so that the four partitions' shift edges do not load the supply together.
The phases have 50% duty, so a lockup latch on the launching phase stays closed for 2.5 ns past the next phase's edge,
which is the hold margin of a chain crossing.

Scan flops replace every functional flop except the reset synchronizers, the clock divider, the scan enable
registers and the APB side's crossing synchronizers, which have an asynchronous set or reset that no scan flop of the
kit has. The scan enable of each group comes from a register on its own phase, so the ``scan_en`` pin needs to reach
only four registers between phase 3's edge and phase 0's edge (1.5 ns budget), and each group's enable tree has a whole
shift cycle.

The top has four chains, from ``scan_in[32 + k]`` to ``scan_out[32 + k]``. Every chain starts in register group 0 and
takes a quarter of each group's flops, crossing from group 0 to 1 to 2 to 3 through a ``DLLx1_ASAP7_75t_R`` lockup
latch on the clock of the last flop before each crossing, so the chains balance whatever the groups' sizes. The APB
registers, which are in group 3 but placed in the top strip, end each chain near its ``scan_out`` pin on the north
edge. Within a group a chain runs back and forth across bands of 4 um from the north. No chain ends on the first stage
of a synchronizer. The flow writes the chains (``chain <k> <scan_in> <scan_out> <flops>``, then one cell a line, a
lockup latch as ``# lockup latch <name>``) at the scan stage and traces them again from the final netlist. On the
closure's development build through the tree (runs/closure_top_cts.rst) they are:

.. list-table::
   :header-rows: 1

   * - chain
     - groups
     - flops
     - lockup latches
   * - 0
     - 0, 1, 2, 3
     - 609
     - 3
   * - 1
     - 0, 1, 2, 3
     - 609
     - 3
   * - 2
     - 0, 1, 2, 3
     - 609
     - 3
   * - 3
     - 0, 1, 2, 3
     - 608
     - 3

Floorplan
---------

The partition's planning figures are 3,600 um2 of standard cells (26,000 cells) and six macros of 33.25 x 46.8 um
(1,556 um2 each, 9,336 um2 in all). At a starting utilization of 48%, cells and macros over the core, the core is
26,950 um2; with the west and east edges 1.4 times the north and south edges this gives about 139 um by 195 um. The
figures are recomputed from synthesis in runs/cell_counts.rst, and the flow sizes the core from the synthesized area.

The partition runs west to east: a band of about 30 um with the input register, the permute stages and the
write-back output register; a column of the three high macros (banks P and Q and staging) mirrored so their pins face
east; a channel of 35 um with the bank write data register, bank read and select, BIST muxes and comparators, feed and
result registers; a column of the three low macros with pins facing west, mirrored north to south; and a strip of
about 5 um for the east port buffers. Each macro has its read data and its write data pins in two stacks of 12.3 um
on every M4 track, with control pins below them, 46.6 um in all. The low column is mirrored so that its stacks are
staggered against the high column's, and both columns have pins at the same height along 10 to 11.5 um of each row.
Two facing stacks need about 25 um of M5 to turn into the channel, which leaves room at 35 um (31 um between the
halos) and none at the 25 um first planned. The first route, with a 25 um channel and both columns unmirrored, could
not be routed (runs/part_route.rst); the channel was widened together with the mirroring, so no run isolates the
width. Every macro pin must lie on an M4 track, so a macro mirrored north to south is placed half a track pitch (24 nm)
higher than its unmirrored neighbours. The macros of a column stand 0.48 um apart, because abutted end pins broke M4
spacing to the next macro's obstruction.
The macro columns are centred, leaving about 25 um at the north and south ends for routing around them. Buses cross the
columns on M6, since the macros block M4 and M5 runs north to south.

The west edge carries about 1,040 signal pins (read data, write-back data and address, handshakes), 5.3 per um at this
size. They are on M4 and M6 in alternating tracks, ordered by lane from lane 0 at the north to lane 15 at the south, so
that each lane's read and write-back bits share a band of about 12 um.

The top stacks the four partitions north to south in R0, partition 0 at the north, with channels of at most 10 um
between them (4.32 um in the placed top, since the partitions snap to an 8.64 um grid of the top's rows and routing
tracks, and a partition 194.4 um tall leaves a period of 198.72 um). A 40 um strip north of partition 0 holds the APB
slave, sequencer, pattern table, BIST and clocking. Strips of 3.9 um on the west and east of each partition hold the
top's port buffers. The die is a fixed setting at the outline goal, 147.96 um by 851.85 um. With the partitions stacked
from the south edge, the top strip takes the remaining 61.3 um and the east strip 4.7 um. Spine registers and clock
buffers sit in the channels. The core
clock is forked into equal branches in the east side strip and tapped in each channel.

A cell in a side strip can reach the rest of the die only along the strip, because the partition beside it blocks M1 to
M6. The strips therefore hold the port buffers, the four reset synchronizers and the gates on the handshake ports, which
global placement puts there, and of what the resizer adds later only the buffers whose pins all lie in the strips or on
the partitions' side edges, such as hold buffers on a link. Any other repeater or hold buffer that legalisation would
put in a strip is moved to the nearest channel row, at the mean x of the pins that it connects to, so that its wires
rise to M7 over the partition. A wire between neighbouring channels runs 198.72 um over a partition, where no repeater
can stand, so the longest wire that placement leaves unbuffered is 240 um, near the resizer's own repeater spacing of
238 um on the top's layers.

The core clock enters at a port buffer and is forked in the east side strip into equal branches: from the middle of
partition 1, the stack's middle, to the middles of partitions 0 and 2, then to a tap at each channel's east end. Each
tap drives the two clock muxes of its channel, partition k's and register group k's, which sit above the partition's
clock pin. A wire between channels crosses a partition and is routed on M7. Each shift phase runs from the divider in the
top strip to its channel, with a buffer in each channel that it passes. Below each group's mux and each clock gate a
buffered tree reaches the registers, and each group's registers are placed in its own channel (group 0 and the APB
registers in the top strip), so that the tree spans one channel. In each channel the partition's clock pin, plus the
insertion delay of its timing view (midway between the earliest and the latest register), is brought level with the mean
arrival at the group's registers by ``BUFx2`` LVT delay buffers on the earlier side. The channels are then brought level
with each other by delay buffers on each mux's ``clk_core`` input, because the trunk reaches the northern channels
first. The delay buffers and the partition's tree, whose long wires do not speed up with the cells, scale differently
from SS to FF, so no chain of buffers balances both corners. Each step therefore levels the sum of the SS and FF
arrivals, which leaves the partition as far behind its group at one corner as it is ahead at the other, and hold is
repaired at both corners. ``clk_apb`` and ``clk_scan`` enter through a port buffer and a buffered tree. The pattern
table macros are clocked 40 ps ahead of the registers that drive them, as the partition's macros are.

The top routes signals on M2 to M7 and its clock nets on M4 to M7. The partitions block M1 to M6, so only M7 crosses
them. The global router closes the highest layer of its range above a block that covers the layer below, which would
leave the side strips as the only way along the stack. Global routing therefore runs up to M8 with no capacity on it,
and detailed routing stops at M7. In global routing every layer keeps all of its tracks: M7 because it alone crosses the
partitions, M4 and M6 because each link port's wire runs along its partition pin's track through the side strip, and M2,
M3 and M5 because the strips' vertical wires need them. The wires along the stack crowd the band over the partitions'
scan and BIST pins at their east end.

Power
-----

Partitions route M1 to M6 and have their supply pins on M6. The top routes signals up to M7 and carries power on M7, M8
and M9 from bumps on a 50 um pitch over the die, VDD and VSS alternating in a checkerboard, so each rail has one bump
per 5,000 um2. Each bump is modelled as feed points on the M9 straps of its rail under a 16 um pad, one at each crossing
with an M8 strap of that rail. The static drop limit of 3% at 1.25 times the measured power is 2.4% at the measured
power, shared as 1.4% for the top and 1.0% for the partition, since the two levels' drops add. The first full pass
measured 0.9% to 1.3% in the partition, whose M5 and M6 also carry the permute buses and the buses that cross the macro
columns, while the top's M8 and M9 carry only power and can be widened. The first plan's shares of 1.9% and 0.5% were
therefore moved.

With the planning estimate of 60 mW for each partition, 3 mW for each pattern table macro and 16 mW for the top's own
cells, the die draws 262 mW, 374 mA on each rail at 0.7 V over 0.126 mm2 (2.1 W/mm2). The 147.96 by 851.85 um die
holds 3 columns and 17 rows of bumps, 26 on VDD and 25 on VSS, so a VSS bump carries 15.0 mA. M8 and M9 (0.4 ohm a
square) are sized from that current:

* The first pass's straps of 1.6 um at 8 um for each rail put two straps of each layer under a pad, so a bump fed 4
  points of 3.7 mA. Each point's current leaves along four strap segments of 2 ohm (8 um at 0.25 ohm/um), which drop
  1.9 mV (0.27%) before the current spreads, and the mesh spreads it at 2.0 ohm a square.
* Straps of 2 um, the widest that the deck allows, at 6.25 um stand 1.125 um apart, over the 1 um that straps wider
  than 1 um need. The bump array is centred on the die, and so are the straps, with each rail's a quarter pitch from
  the die's centre lines. Since the pitch divides half the bump pitch, every bump then has three straps of its rail
  each way under its pad. Each bump feeds 9 points of at most 1.7 mA, the first segments of 1.25 ohm drop 0.5 mV,
  and the mesh is 1.25 ohm a square.
* Straps of 1 um at 4 um give more feed points but a mesh of 1.6 ohm a square.

M7 keeps its pairs of 0.544 um straps about 11 um apart, since M7 is the top's only signal layer over the partitions.
It carries a partition's current only from the nearest M8 strap of its rail, at most 3.1 um away, about 0.2 mA at each
crossing with a partition pin. Every stacked connection to M7 has a cut pitch of 0.078 um (V6 cuts 46 nm apart, where
the deck wants 45 nm and pdngen takes 34 nm from the LEF), and M8 to M9 connects at 0.114 um.

The drop analysis draws each block's power (partition or table macro) through current sinks spread along its supply
pins, one on each 5.4 um piece, which is the partition's M5 strap pitch. Left to itself, the solver draws a block's
whole current at the middle of each pin shape, and along the partition's 137 um M6 straps that alone read about 10 mV.
Most of the first pass's 2.2% in the top came from it. With the partitions and table macros at their planned power
(246 mW, the top's own cells left out) the two meshes read:

=====================================  ========  ========
Mesh on M8 and M9, current drawn       VDD       VSS
=====================================  ========  ========
1.6 um at 8 um, at the pin middles     2.35%     2.41%
1.6 um at 8 um, along the pins         0.99%     1.40%
2 um at 6.25 um, along the pins        0.61%     0.79%
=====================================  ========  ========

The worst VSS pin is at the die's south-west corner, since the corners of the bump array are all VDD. The placed top at
the full 262 mW reads 0.95% on VDD and 1.04% on VSS, at registers in a channel and in the top strip, where the rails add
to the mesh. With the bench's workload activity on the first pass's routed top, whose partitions drew 57.0 to 57.4 mW,
the first pass's mesh reads 1.24% on VDD and 1.26% on VSS and the new mesh 0.99% and 0.98%, worst at clock buffers in
the top strip and in a channel. Two cases are run at each level: the bench's sustained workload, with 6 mW for each
active 64x256 macro and 3 mW for each active 128x64, and scan shift with random fill, with 0.2 mW for each idle macro.

Timing budgets
--------------

Setup is met at the slow corner (0.63 V, 100 C) with 5% on-chip variation and 28 ps of uncertainty; hold at the slow and
fast corners with 8 ps. The top's port budgets are the specification's. A partition's port budgets are the top's
budgets less the top's port buffer and the wire to the partition pin, and flat timing across the hierarchy checks the
sum.

The north pins take 300 ps, for the clock to output of the top's spine registers in the channel and their wire.
``seq_run`` is the exception at 200 ps. It is the AND of the partition's run register and its reset synchronizer, both
placed at the pin, which take about 140 ps at SS with the gate and the port buffer. The partition passes it through to
the handshake outputs' gates, and with 300 ps at the north pin and 430 ps at the west pins that path had 185 ps for a
wire across the partition; the first routed closure build missed it by 39.1 ps at SS. With 200 ps it has 285 ps.

``test_mbist`` is static in shift. While ``test_mode`` is high it changes only when ``clk_scan`` has been stopped for
10 ns and stays stopped for 10 ns after the change, and the testbench asserts this. The top therefore times the pin from
``clk_scan`` with the 2.5 ns of a test input and a multicycle of four scan periods, so that every phase captures it one
full shift cycle (10 ns) after the launching edge. Its hold check is against the scan edge one period before the change.
The buffered wire from the pin to partition 3 takes 0.71 ns at SS, so the partition's budget is 3.5 ns (2.5 ns at the
top's pin and 1 ns for the top), which leaves the partition 6.5 ns. The 0.9 ns bound of a crossing would not serve, since
no wire down the 830 um stack meets it.
