Design review
=============

The plan was reviewed against the requirements before design work began, and a second review of the plan followed. Each
finding below was worked as a concrete case. The table gives the failing case, its severity, the change made and the test
or run that covers it. Bench runs are named by their ``+test=`` argument (``tb/opb_tb.sv``). Where a run has not passed
yet, signoff/pending lists it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - OP-1
     - high
     - An idle partition 3 receives an op and its first half row in the same cycle. The pattern reaches it through the
       spine several cycles later, so the first half rows are permuted with the old selects. A preloaded next pattern
       also reached the current op when selects switched at every tile.
     - Input ready stays low until the partition holds the op and its pattern. Each permute stage switches its selects
       when the op's first half row passes it, and only then.
     - Run ``op1``: op and data together on idle partition 3, then two back-to-back ops with different patterns,
       checked against the bench's scoreboard and the reference model's vectors.
   * - OP-2
     - high
     - The register file sends one half row every other cycle. With ready rising only after the draining bank's last
       read, each tile finished S + 1 cycles late and the feed idled (97.7% at W = 4).
     - Ready rises S + 1 reads before the draining bank's last read. The minimum link rate is stated in the
       specification.
     - Run ``workload`` at exactly that rate, ``FIGURE feed_rate_pct``, goal ``bench_feed_rate_pct`` of at least 100.
   * - OP-3
     - medium
     - At one result word per cycle each staging macro is written every other cycle, so an entry's two halves are read
       in different cycles and one write-back register cannot hold a whole half row.
     - A 512-bit assembly register and a second write-back entry.
     - Run ``workload`` with grants in exactly half the cycles, goal ``bench_result_rate_pct`` of at least 100.
   * - OP-4
     - medium
     - With a separate write data register the latency is S + 6, 10 cycles at W = 2 with no margin.
     - The last permute register is the bank write data register, so the latency is S + 5.
     - Run ``latency``, ``FIGURE tile_latency_cycles`` against S + 5, goal of at most 10.
   * - OP-5
     - medium
     - Measured over all tiles of the workload, the latency includes the wait for the feed and reads 68 to 72 cycles.
     - The figure is taken from uncontended tiles only.
     - Run ``latency``.
   * - MD-1
     - high
     - Write grants come one cycle in three. Staging fills and result ready falls, but without feed ready the matrix core
       keeps taking feed words and strands results.
     - The feed link has ``mc_feed_ready`` and two skid entries, and the bank read pipeline holds.
     - Run ``stalls``: grants withheld for over 300 cycles with the feed stalled, no word lost or repeated.
   * - MD-2
     - high
     - One ``scan_en`` net to all four phases must switch within 2.5 ns across a tree of over 10,000 pins, so one
       partition captures while another still shifts.
     - One enable register per phase at the top drives its own group, with a whole shift cycle to spread. The pin
       reaches only those registers, within 1.5 ns. The scan protocol states the one-cycle delay.
     - Capture-mode setup at sign-off; the scan shift simulation with the pipelined enable.
   * - MD-3
     - medium
     - A chain crossing from phase 3 to phase 0 through a lockup latch straddles the capture window and unloads one bit
       more than it has flops.
     - Chains cross phases only forward, 0 to 1, 1 to 2 and 2 to 3.
     - The scan shift simulation compares each chain's length with its flop count.
   * - MD-4
     - medium
     - A core reset shorter than an APB cycle during a core-register write: the core leaves reset, still sees the
       request and writes, while the APB side never sees the reset. An APB reset after the core sampled a request leaves
       the outcome of the write unstated.
     - The core reset sets a flag in the APB domain asynchronously. After its reset the core takes a request only once
       it has seen it low (replaced by C-43). An access that reached the core completes there, and the interface chapter gives the APB
       response for each case.
     - Runs ``reset_core`` and ``reset_apb``: each reset alone in mid-traffic, both sides of each race, and an access in
       the first cycle after each reset ends.
   * - MD-5
     - medium
     - ``test_mbist`` rises while partition 0 feeds: BIST data leaves on the feed port with valid high, and on exit BIST
       background data is fed as a tile.
     - ``test_mbist`` is static and changes only under a core reset (or with the clocks stopped, see SR-4); in mbist
       every functional valid and ready is low.
     - Run ``mbist``: mbist entered and left under reset, with a bench assertion on the rule.
   * - MD-6
     - medium
     - The divider registers on ``clk_scan`` were unclocked in func, and the reset synchronizers on ``clk_core`` in
       shift.
     - Every clock is defined in every mode, and case analysis on the clock muxes decides which reaches which
       registers.
     - The ``constrained`` check of ``signoff run --early`` in every mode at both levels.
   * - BU-1
     - high
     - With VDD and VSS bumps alternating on one 50 um grid, the top's static drop was estimated above its share.
     - The top's grid is drawn and its drop computed with the bump map at the first floorplan. The first fix, a
       separate 50 um array for each rail, was withdrawn (SR-6).
     - IR run of the top with the bump map at the first floorplan; both IR cases at both levels at sign-off.
   * - BU-2
     - medium
     - With one-hot phases high for 2.5 ns, a lockup latch reopens on the edge on which the next phase captures, so hold
       across the crossing is about zero.
     - Phases of 50% duty from a two-flop Johnson counter, so the latch stays closed 2.5 ns past the next phase's edge.
     - Shift-mode hold at the fast corner at sign-off; the scan shift simulation on the final netlists.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-1
     - high
     - W = 4: bank P has three reads left and ready rises for the tile that refills it. In that cycle the matrix core
       drops feed ready for a long stall. The new tile's writes meet no read, so about 67 cycles later row 63 of P is
       overwritten before it was fed.
     - A bank row is written only after every feed read of the bank's previous tile was issued. The write pipeline, and
       then ready, hold. Without a stall this costs no cycle.
     - Run ``stalls``: ready rises early and the feed stalls for over 100 cycles in that cycle; every feed word is
       checked.
   * - SR-2
     - high
     - Back-to-back one-tile ops A, B and C on one SIMD need three live descriptors: A's write-back base for its last
       results, B in a bank, C filling. Two op entries cannot hold them without a gap in the feed or a wrong write-back
       address.
     - The partition keeps a write-back queue of four entries (base and tile count) from an op's first half row to its
       last write-back; its descriptor slot frees as soon as the op's first half row is accepted. New ops wait only when
       that queue is full.
     - Run ``queue``: one-tile ops back to back with results returned late; feed without gaps and every write-back
       address checked.
   * - SR-3
     - high
     - The scan clock divider has no reset and no visible phase, so the tester cannot place the ``scan_en`` change
       between phase 3's edge and phase 0's, and partition 0 captures a cycle late.
     - The divider is held in its first state while ``test_mode`` is low, through a two-flop synchronizer on
       ``clk_scan``, so phase 0 rises a stated number of ``clk_scan`` edges after ``test_mode`` rises. The port
       ``scan_phase`` shows phase 0.
     - Run ``shift``: ``scan_phase`` checked against the stated edges.
   * - SR-4
     - medium
     - ``test_mbist`` may change only under a core reset, and that reset clears the BIST results before they can be
       unloaded by scan, and resets a program loaded by scan to March C- before it runs.
     - With ``test_mbist`` held at 1, ``test_mode`` may change while the clocks are stopped, without a reset. Results
       are cleared only by reset and by a start. Shift is timed with ``test_mbist`` free.
     - Shift-mode timing at sign-off with ``test_mbist`` not held; run ``mbist_faults`` checks that results survive a
       change of ``test_mode``.
   * - SR-5
     - medium
     - A core reset of one cycle in mid-traffic: partition 3 leaves reset after the sequencer, so a completion of an op
       from before the reset can reach the new sequencer state.
     - The top's core logic stays in reset for 12 cycles after the synchronizer releases, until the reset has reached
       partition 3 and the upward spine has drained. The handshake outputs at the top's ports are forced low from the
       asynchronous assertion.
     - Run ``reset_core``: a one-cycle reset with a completion in flight; OP_DONE checked.
   * - SR-6
     - high
     - The BU-1 fix gave each rail its own 50 um bump array, offset by 25 um: two bumps in every 2,500 um2 where a 50 um
       pitch gives one. The model then halves the current per bump, and the top's drop limit is met on paper only.
     - The IR model uses one 50 um bump array with VDD and VSS alternating in a checkerboard, and the M7 to M9 mesh is
       sized on it.
     - The top's IR run with that bump map, at the first floorplan and at sign-off.

Review of the partition's floorplan changes
-------------------------------------------

Four changes were made to the partition during layout: a 35 um channel, the low column mirrored north to south and
moved onto the M4 tracks, 0.48 um between the macros of a column, and enable muxes instead of clock gates on the
registers behind the late write-back grant and feed ready. They were reviewed against the requirements and the plan on
the clock tree database (placement parasitics, SS and FF). Cases that did not fail include utilization (48.0% at the
floorplan), M6 tracks across a column (about 1,900 free against 1,018 nets), the bank read and write data paths, the
port budgets at both corners, the macros' pins on M4 tracks, the grid over the macros and the shift IR case (0.207%).

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - FP-1
     - high
     - At FF the registers on the partition's port paths have a mean clock arrival of 167.3 ps, and 339 of them, all on
       the ungated branch of the tree and mostly behind ``simd_wb_*``, arrive more than 5% of the period later, up to
       55.2 ps (``simd_wb_data[219]``). At SS the worst is 45.3 ps, inside by 1.9 ps.
     - The ungated branch is balanced against the gated subtrees, and the clock tree stage reports the port registers'
       window at SS and FF and fails outside it.
     - The clock tree stage's window report; the sign-off's ``clocks`` check on the routed partition.
   * - FP-2
     - medium
     - The macros' clock lead, planned at 40 ps, measures 1.3 to 55.1 ps at SS against the mean of each macro's drivers,
       and against the earliest driver at FF it is negative for five of six macros (-4.3 to -30.5 ps), so 292 hold
       buffers sit in the macros' input cones. ``u_stage_lo``, with the most lead, has the worst setup before repair.
     - The lead is set against the earliest driver at the hold corner, and a macro that lands more than about 10 ps
       from its target fails the stage.
     - The clock tree stage's lead report at SS and FF, the hold buffer count, and the sign-off's ``slack`` check.
   * - FP-3
     - medium
     - The partition's workload drop is 0.503% against its 0.5% share, worst in the channel where six ``BUFx12f`` clock
       buffers stand within 4 um on the plain 5.4 um M5 and M6 mesh.
     - M5 straps at 2.7 um over the channel, as over the macros.
     - ``scripts/ir_levels.py``, the partition's workload case on the routed database.
   * - FP-4
     - low
     - The floorplan check passed a database whose macros stand 0.48 um apart against a gap setting of 0, so an abutted
       column would also pass.
     - The check holds the gap between neighbours in each column to the setting.
     - ``make check-floorplan-selftest`` with ``tests/cases/floorplan/abutted_macros.mk``.
   * - FP-5
     - low
     - The specification gave about 22 um at the columns' ends (25.4 um measured) and said that the low column's stacks
       face the high column's gaps, though the 12.3 um stacks overlap by 10 to 11.5 um in every row.
     - The specification gives the measured figures.
     - None beyond the text.
   * - FP-6
     - low
     - The 35 um channel was credited alone with the change from -438 to -41 ps before repair, though the run that
       showed it also mirrored the low column and ungated the late registers.
     - The specification and the setting's comment say that no run isolates the width, and give the turning room of
       the facing stacks (about 25 um) as the reason for it.
     - None beyond the text.

Review of the changes after the first full pass
-----------------------------------------------

The first full pass routed both levels and ran each through a whole sign-off. Its findings (listed under "Closure
findings" below) changed the plan in six places: the BIST result word carried up the spine by one register per channel,
``test_mbist`` timed as a static pin in the test modes, the top's chains started in group 0, the core clock trunk forked
into equal branches, the supply via stacks given a cut pitch, and the macros' enables held off while scan enable is high.
The IR split and the outline goals followed. These changes were reviewed against the requirements and the plan alone, for
failing cases against the budgets, the mode rules and the scan rules.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CR-1
     - high
     - With each partition at its outline goal of 27,400 um2 (140.2 x 195.5 um), three 10 um channels and the 40 um top
       strip give a die of about 147.9 x 851.9 um, over the top's first goal of 123,500 um2, which had assumed the first
       pass's 4.3 um channels.
     - The top's goal is derived from the partition's goal and the channel limit: 126,100 um2.
     - The sign-off's ``goals`` at both levels.
   * - CR-2
     - high
     - ``test_mbist`` timed in shift as an input of all four phases with ``-add_delay`` and 2.5 ns: the delay on
       ``clk_shift1`` (edge at 2.5 ns) arrives at 5.0 ns, exactly ``clk_shift2``'s edge, so every phase's neighbour
       leaves zero time and partition 3 fails by its whole wire delay.
     - Timed as a static pin that leaves each phase its real time (see C-7 below). No false path, and no wider crossing
       bound.
     - Shift and capture setup at sign-off at both levels, and the bench's assertion on ``test_mbist``.
   * - CR-3
     - medium
     - Chain k started in group k and crossing only forward puts every flop of group 0 on chain 0, so a group 0 of 640
       flops gives chain 0 at least 640 flops against about 605 a chain, however the groups are spread.
     - All four top chains start in group 0 and cross 0 to 1 to 2 to 3, three lockup latches each, taking a quarter of
       every group.
     - The scan shift simulation's chain lengths, balanced within 1%.
   * - CR-4
     - medium
     - If the per-phase scan enable registers were neither cleared nor gated, an unload that ends with ``scan_en`` high
       would leave the partitions in scan mode in func and mbist, and the new enable hold would keep the macros off.
     - Already so in the design: the registers are cleared and their outputs gated by ``test_mode``, so case analysis
       makes them constant in func and mbist.
     - The four-state check after reset; the BIST runs after a scan unload (``+test=mbist``).
   * - CR-5
     - medium
     - One feed point at the stack's middle leaves partitions 0 and 3 at 307.5 um and partitions 1 and 2 at 102.5 um,
       about 21 ps apart, and a partition that passes its own 47.2 ps window with a port register 46 ps from its mean
       is then outside the flat window.
     - The trunk forks into equal branches, and each partition's port registers are held to 47.2 ps less the spread of
       the four clock pins (40 ps).
     - Flat port skew in ``scripts/targets.py`` at SS and FF.

No failing case was found in the IR split (1.4% and 1.0% add to 2.4% at 1x power, which is 3% at 1.25 times), the
partition's outline, the BIST result word on the upward spine across resets, mode changes and the APB wait, or the
enable hold in capture.

Review of the RTL changes
-------------------------

The RTL changes of the closure work (C-1, C-2, C-4, C-5 and C-6 below) were written up as a change plan and reviewed
against the requirements and the plan before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RC-1
     - high
     - If the APB side's synchronizers of the acknowledge, the run flag and the core reset state were reset by the APB
       reset, an access seen in the first cycle after an APB reset would read CORE_RESET as set for up to four cycles
       and end with ``apb_pslverr``, or raise a request that the core performs and then be reported as failed.
     - Those synchronizers are cleared only by ``test_mode``; the APB reset leaves them running, so the first access
       sees the true state.
     - ``+test=reset_apb`` (an access in the first cycle after the APB reset).
   * - RC-2
     - medium
     - Once the core reset no longer clears the acknowledge synchronizer, a core reset that falls less than three APB
       cycles before ``apb_pready`` of a performed write lets the access end without ``apb_pslverr``, and the core
       reset then clears the register written.
     - The interface's crossing table gives that outcome.
     - ``+test=reset_core`` (a core reset while an access waits).
   * - RC-3
     - low
     - CORE_RESET is no longer set asynchronously, so a read of APB_STATUS at the first APB edge after ``rst_core_n``
       falls would read 0.
     - A read of APB_STATUS takes three wait states and returns the synchronized state, and the interface says so.
     - ``+test=reset_core``, ``+test=mbist`` (status polled right after a short reset).
   * - RC-4
     - low
     - Without a clear by ``test_mode``, the unscanned crossing synchronizers would hold values from shifting in capture,
       unknown to a four-state simulation.
     - They keep ``test_mode`` as their asynchronous clear, a static pin.
     - The four-state check.
   * - RC-5
     - medium
     - In a scan unload with ``test_mbist`` held at 1, ``wop_ready`` followed the scanned ``wop_ready_q`` and run flag
       while every partition output was held low.
     - ``wop_ready`` is also gated with NOT ``test_mbist``.
     - The bench's assertion that every handshake output is low while ``test_mbist`` is high, in
       ``+test=mbist``.

The review found no failing case in the BIST result pipeline (11 cycles for partition 3 against the 16-cycle wait), the
enable hold in shift, or the partitions' own gating of their handshakes (the feed-through from ``seq_run`` leaves
185 ps to the west edge and 235 ps to the east edge inside the partition's budgets).

Review of the pattern table's reset change
------------------------------------------

The fix of C-36 changes the interface of a table write across a core reset, so it was written up as a change plan
(the cause, the current behaviour, the change, the bench's checks) and reviewed against the requirements and that plan
alone before the RTL was committed. The plan as reviewed gated the chip enables with the reset synchronizer's output;
the reviewer's first finding replaced that with the register below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R-1
     - high
     - A chip enable gated by the asynchronously asserted reset falls at any moment, also inside the macro's setup
       and hold window at an edge where a read or write is under way, so a runt enable can corrupt the addressed row.
     - The gate is a register clocked with the table: test mode clears it, and it samples the reset synchronizer's
       output, so in functional use it falls cleanly after the reset's first edge, which still makes an access issued
       before the reset.
     - ``reset_core`` (the crossing sweep: a core reset at 16 points of a pattern write) and the new bench check of
       table accesses in reset.
   * - R-2
     - high
     - The scanned pin registers reach the macros in capture and between scan and the next reset, not only in the
       reset.
     - In shift the enables were already held off by scan enable. After scan the new register is low until a
       functional edge samples the reset released; capture cycles with ``test_mbist`` low reach no table macro. The
       interface requires both resets before functional use after scan.
     - The sign-off's ``gatesim`` (``mbist`` from all-ones and random states, with a scan unload and the next reset).
   * - R-3
     - medium
     - A table write acknowledged after its macro edge waits behind sequencer reads, so sustained reads could hold
       ``apb_pready`` off.
     - Not changed: the sequencer reads the table once for each op it sends, and a table read already waited in the
       same way; the bench's watchdog fails a run that hangs.
     - ``apb`` and ``workload`` (table accesses in traffic).
   * - R-4
     - medium
     - A core reset between the word 0 and the word 1 write of a pattern could store a cleared held word.
     - No change: the held word register has no reset, so the word 1 write after a reset stores the word held
       before it.
     - ``reset_core`` (``core_reset_crossing_sweep`` writes word 0, then word 1 across the reset).
   * - R-5
     - medium
     - The BIST side is not gated, so after a scan with ``test_mbist`` high the engine's scanned state can reach the
       table macros if the clocks run in the reset with ``test_mbist`` still high.
     - Kept, so that a program and start state loaded by scan runs from its first edge; the interface says to lower
       ``test_mbist`` in the reset before the clocks run after such a scan.
     - The bench check counts every table access in a reset, BIST ones too.
   * - R-6
     - medium
     - Zero-delay simulation cannot show a runt enable, and the outcome counts of the sweep were two, not three.
     - No gate simulation with delays is run (the kit's models have none); with R-1 no enable derives from the
       asynchronous reset, so the case does not arise.
     - Not covered by a timed simulation; listed here.

Closure findings
----------------

The first full pass's records gave these findings. Each is fixed at its cause, and the last column names the test or
run that shows the fix; ``runs/index.rst`` has the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C-1
     - high
     - The BIST result select crossed the stack in one core cycle: top setup at SS -222.3 ps in func and mbist
       (``bist_select_value`` to ``bist_result_value``, 19 endpoints) and flat timing -222.3 ps on 3,174 endpoints.
     - Each partition's registered result word comes up the spine one register a channel and lands beside the engine
       select in the top strip; a read of BIST_RESULT waits 16 cycles after a BIST_SELECT write.
     - ``+test=mbist_faults`` (every partition's results read over APB after a faulty run, and a read straight after a
       select write); top setup at sign-off and flat timing.
   * - C-2
     - medium
     - The macros' chip enables toggled in shift under random fill, so the shift IR case counted them active.
     - Every macro's enable is held off while its group's scan enable is high.
     - The bench's macro-enable assertion; the shift IR case with every macro idle.
   * - C-3
     - medium
     - The top's chains were 1,463, 319, 327 and 326 flops.
     - All four chains start in group 0 and cross forward through lockup latches, each taking a quarter of every group.
     - ``scripts/scan_shift.py`` (every chain's length against its flop count, and the spread).
   * - C-4
     - medium
     - The APB side's acknowledge and run flag synchronizers were cleared asynchronously by the core reset, so a core
       reset during a waiting access changed a ``clk_apb`` register's input next to its edge.
     - Every ``clk_apb`` register is reset by ``rst_apb_n`` alone; the core reset reaches the APB side through a reset
       synchronizer of its own and a two-flop synchronizer (review RC-1 to RC-4).
     - ``+test=reset_core`` (a core reset while an access waits, and an access in the first cycle after the reset).
   * - C-5
     - medium
     - With ``test_mbist`` high through a scan unload, the handshake outputs followed the scanned registers; and the
       bench's ``shift`` run changed ``test_mode`` with the clocks running.
     - The partitions gate their handshake outputs with NOT ``test_mbist``, the top gates ``wop_ready`` (RC-5); the
       bench keeps the clock rule for ``test_mode`` and asserts it.
     - The bench's assertions on the handshake outputs and on ``test_mode`` changes.
   * - C-6
     - medium
     - The top's handshake gates between the east ports and the partition pins had no timing window:
       ``mc3_feed_ready`` missed setup and hold by 10.4 ps after the top's tree.
     - The gating moved into the partition, behind its new ``seq_run`` pin, inside the partition's port budgets.
     - The partition's and the top's ``slack``, and flat timing.
   * - C-7
     - high
     - ``test_mbist`` was bounded like an asynchronous input to 0.9 ns in shift: top -779.4 ps, partition -473.4 ps on
       1,709 endpoints.
     - Timed as the static pin it is (sdc/opb_top/shift.sdc, sdc/opb_part/shift.sdc), with the bench's assertion.
     - Shift and capture ``slack`` at both levels.
   * - C-8
     - medium
     - Output hold -231.2 ps on 35 ``apb_prdata`` outputs in shift and capture, and scan enable hold -141.2 ps from
       ``scan_en_q`` to the spine's scan enable pins (93 endpoints).
     - See runs/ for the cause found in the paths and the fix.
     - The top's ``slack`` in shift and capture.
   * - C-9
     - medium
     - Hold at FF -45.4 ps on 876 partition inputs at sign-off where the flow read -1.1 ps; the partition's eco read
       +8.1 ps setup where the sign-off read -12.5 ps.
     - The flow times as the sign-off does (one corner a session for the reports, the partition's views written one
       corner a session, the SDC read after the wires); each routed run's record has a table of WNS by mode and
       corner, flow against sign-off. On the first routed closure build the route stage's tables still read func SS
       setup +73.9 ps against the sign-off's -12.4 ps, because extraction alone annotates nothing to the timer and the
       tables were timed on pin loads; the extracted wires are now written to a SPEF and read back, as the sign-off
       reads its own.
     - The routed runs' records.
   * - C-10
     - medium
     - The flow timed func only.
     - Every mode is timed at placement, after the tree and after routing, with hold repaired in shift and capture.
     - The stage logs' mode tables.
   * - C-11
     - high
     - Port registers up to 66.4 ps from the mean in the partition and 64.8 ps in the top against 47.2 ps; flat port
       skew up to 117 ps; clock slew at TT 284.6 ps.
     - The partition's tree and window check (40 ps); the top's trunk forked into equal branches.
     - ``clocks`` at both levels; ``scripts/targets.py`` flat port skew.
   * - C-12
     - medium
     - Slew up to 1.202 ns on the clock muxes' select nets in the top; 63 pins over 0.32 ns in the partition.
     - Slew repaired at placement and after the tree with the test pins' case analysis lifted.
     - ``electrical`` at both levels.
   * - C-13
     - high
     - 35,567 ``V6.S.1-2-3`` markers in the top's supply via stacks from M2 to M7.
     - Every stacked supply connection has its cut pitch.
     - The top's ``drc``.
   * - C-14
     - low
     - The top had no eco stage; the partition's eco rerouted the whole partition for a few hundred nets.
     - An eco stage at the top; changed nets rerouted only.
     - The eco stages' logs.
   * - C-15
     - high
     - IR at the new shares: the partition read 1.30%/1.38% and the top 2.21%/2.33% at the specification's macro power.
     - The partition's channel straps; the top's mesh sized from the current per bump and strap.
     - ``ir`` at both levels and ``scripts/ir_levels.py`` in both cases.
   * - C-16
     - medium
     - On the first routed closure build, setup at SS -39.1 ps from ``seq_run`` to ``simd_wb_valid``: the new pin
       passes through the partition to the handshake outputs' gates, which left 185 ps between a 300 ps north budget
       and the 430 ps west output budget for a wire across the partition.
     - ``seq_run`` gets its own budget of 200 ps, since the top places its run register and reset synchronizer at the
       pin (specification, Timing budgets).
     - The partition's ``slack``; the top's ``slack`` and flat timing on the pin.
   * - C-17
     - low
     - Clock slew at TT 106.6 ps against 60 ps on one register behind a clock gate in the partition; that gate's leaf
       clusters spanned up to 62 um at the tree's stock cluster size. With clusters of at most 30 um the rebuilt
       partition had two registers hung on branch nets above the leaves, at 110.9 ps, and 24 port registers of one
       clock gate 50.1 ps before the mean at SS, against 47.2 ps, where the tree's placement estimate had 26.8 ps.
     - Leaf clusters at most 30 um across; a register on a branch net gets a leaf buffer of its own, at the tree and
       again in the eco; the eco delays a leaf's port registers where they arrive more than 40 ps before the mean on
       the routed wires.
     - The partition's ``clocks`` (runs/closure_part_rebuild.rst).
   * - C-18
     - low
     - 19 pins over 0.32 ns after routing in the partition, most on the BIST mux's write-data registers beside the
       macro columns, where the placed estimates had none.
     - Slew repaired with the tree's 20% margin at the route stage and again on the extracted wires in the eco.
     - The partition's ``electrical``.
   * - C-19
     - medium
     - Hold at FF -5.2 ps on three partition inputs (``simd_rd_data[27]``) at the sign-off, where the eco's session
       read +8.2 ps. With both corners loaded, the port budgets' reference register is the one nearest the mean at
       both corners at once, which at FF stands some picoseconds from the mean that a one-corner session uses; and a
       further eco pass for it lost 28.7 ps of setup at SS on the nets that it created.
     - After its passes the eco times hold at FF in each mode, one corner and one mode a session as the sign-off does,
       and puts delay buffers on the pin of each endpoint under 5 ps where setup at SS pays for them; then slew that
       the last reroute left is repaired. The nets changed are rerouted alone.
     - The partition's ``slack`` and ``electrical``; the eco log's fast-corner lines.
   * - C-20
     - medium
     - After the top's tree, setup at SS -12.4 ps on the four ``mc*_feed_ready`` inputs: the hold repair at FF, which
       sees no slow corner, raised their hold from +5.7 ps to its 10 ps margin with a buffer that costs 30 ps at SS.
     - The hold repair keeps the nets of an input whose setup into a partition pin has less than 40 ps at SS, from the
       tree's slow-corner table, where its hold is met.
     - The top's ``slack``; the tree stage's hold repair lines.
   * - C-21
     - low
     - A table macro's clock pin had 94 ps of slew at SS after the top's tree: its BUFx8 sat at the tap, 62 um from
       the pin.
     - A second buffer beside the macro's clock pin drives it.
     - The top's ``clocks`` (clock slew at TT).
   * - C-22
     - medium
     - After the top's tree, clock slew at TT up to 76.1 ps against 60 ps at spine registers: the tree builder's stock
       clusters put 36 of them along a channel row 124 um long on one leaf.
     - The top's leaf clusters are asked to be at most 30 um across, as the partition's; the rebuilt tree still had
       leaves 131 um long (75.2 ps at TT at their far ends), so the top's eco gives the registers more than 40 um from
       their leaf's driver a buffer of their own, by groups 30 um across (six buffers on the tree's database: worst
       register 45.9 ps at TT on placement estimates).
     - The top's ``clocks``.
   * - C-23
     - high
     - Global route of the rebuilt top overflowed by 121 (284 after the route stage's repair) at the mouth of the east
       strip north of partition 1, where 297 of the repair's ``wire*`` repeaters stood. The placement stage moves
       registers into their groups' channels after global placement, and left their logic where it was: 130
       registers had their only output inverter over 50 um away, some 200 um south in the channel below, so paths
       between two registers of the top strip ran down the east strip and back, and the repair buffered those round
       trips. On a global route of the placed database the overflow was 48.
     - Global placement runs a second time with every register held in its channel, so that the logic is placed for
       the registers' final positions; the route stage reads the overflow from the router's final table and stops
       before detailed routing while any remains.
     - A global route of the placed top: overflow 48 before, none after; repair buffers 1,646 before, 975 after
       (runs/closure_top_congestion.rst).
   * - C-24
     - high
     - The rebuilt partition's eco could not converge: its first pass's slew repair at a 20% margin buffered 50 nets
       that the routed wires had left under the limit, legalization then found no room for two registers at the east
       edge (DPL-0036), and with the cells about them freed 2,283 to 2,466 nets were rerouted, taking setup at SS to
       -63.5 and -72.8 ps; a second pass stopped on global route congestion (GRT-0232).
     - The eco's pass repairs slew at a 5% margin, and the fast-corner check repairs what the reroute leaves; a
       legalization failure frees only the cells near the cells it could not place and tries again; setup repair in the
       eco does not clone gates, since the session times new nets without wires; unchanged clock cells stay locked.
     - The partition's eco log (595 nets changed, SS +4.2 ps, FF +8.1 ps) and its whole sign-off
       (runs/closure_part_eco_retry.rst).
   * - C-25
     - medium
     - After the top's tree, global route kept an overflow of 14 on the two clock forks' nets: each fork stands in the
       east strip and drove two taps 5 um west of it at the channels' east ends, so the three-pin net's Steiner point
       lay over the partition's east edge level with the fork, where no horizontal layer is free.
     - The taps stand in the strip's column where it meets their channels, so each fork's net runs straight along
       the strip.
     - The top's route stage: overflow 0 after the tree and after each repair (runs/closure_top_route.rst).
   * - C-26
     - high
     - The top's route stage timed its modes on pin loads alone: its per-mode sessions ran ``extract_parasitics``,
       which annotates nothing to the timer, and read no slew over the limit and FF hold -22.1 ps, where the sign-off
       read 98 pins over 0.32 ns and -35.0 ps; its figure of the partitions' clock pins (175.5 ps at SS) was the pins'
       arrival without wires. The rest of the -35.0 ps came from the partition's views: the top had been built on views
       written before the partition's eco, whose hold arcs at its inputs were 10 to 17 ps smaller than the final views'.
     - The top's mode sessions write the extracted wires to a SPEF and read it back ahead of the SDC, as the
       partition's sessions already did; the top is built on the partition's final views only.
     - The top's route stage tables against the sign-off's timing of the rebuilt top (runs/closure_top_rebuild.rst).
   * - C-27
     - medium
     - Slew over 0.32 ns on 98 pins of the routed top at SS (worst 0.831 ns): wires from one channel to the next,
       some 200 um down a side strip on M3, behind drivers from an INVx2 to a BUFx12, where no driver size serves.
     - The eco puts a buffer halfway along each such wire on the extracted wires, in the side strip where the wire
       runs, and keeps it there.
     - The top's ``electrical`` (runs/closure_top_rebuild.rst); not yet shown, since the one eco run with the buffers
       did not finish.
   * - C-28
     - low
     - The sign-off's ``port_buffers`` check failed on ``test_mbist``, which placement's ``buffer_ports`` leaves since
       the functional constraints hold it by case analysis, and on ``scan_phase``, which a gate drives.
     - The top's eco gives each port without a buffer one beside its pin.
     - The top's ``electrical`` (runs/closure_top_rebuild.rst); the eco buffered both ports, but did not finish, so
       the check has not run on them.
   * - C-29
     - medium
     - The top's eco stopped four minutes into rerouting 5,356 nets on a pin without access point (DRT-1231,
       ``part_bist_program[94]$_DFF_P_/SE``) on a net the repair had not touched.
     - The eco's reroute catches DRT-1231, unroutes the named pins' nets too and routes again, at most twice.
     - The top's eco log (runs/closure_top_rebuild.rst): the rebuilt top's eco stopped on the same pin, unrouted
       ``net7602`` and routed past it.
   * - C-30
     - low
     - The tree stage levels each channel's group of registers with its partition on placement estimates; on the
       routed wires of the first closure top channel 0 stood 28.6 ps apart in the sum of the corners' arrivals, where
       the tree had left it at 9.2 ps (the trunk routes on M4 and M5, the estimate takes M6 and M7).
     - The eco levels the groups again on the routed wires by the tree stage's rule, where a channel stands more than
       20 ps apart (one delay buffer adds about 28 ps to the sum).
     - The top's eco log (runs/closure_top_rebuild.rst): channel 0 got one delay buffer; no sign-off has timed the
       result, since the eco did not finish.
   * - C-31
     - high
     - Hold at FF -34.4 ps on 2,138 of the partitions' input pins of the rebuilt top (1,509 ``simd_rd_data``, 562
       ``mc_res_data``), timed as the sign-off times it. The top's repair puts its buffers beside the pins, in the side
       strips, where the west strip holds 3,394 hold buffers and 4,119 port buffers, and the eco's reroute kept 441
       violations after three rounds. The input budgets count from the mean port register, whose clock path gets no
       reconvergence credit against the partition's, so the derates count the shared trunk at both ends.
     - The partition's flow asks for 30 ps more hold at ``simd_rd_data`` and ``mc_res_data`` than the top's budget
       gives (``SDC_INPUT_HOLD_MARGIN_PS``, a flow-only minimum input delay; the sign-off and the views read the
       budget), and its tree's hold repair may add buffers up to 60% of the instances. Its FF view's hold arcs fell
       from 102.1 to 61.3 ps (``simd_rd_data[392]``) and from 84.9 to 25.9 ps (``mc_res_data[79]``); the partition
       passed its sign-off with setup +2.3 ps at SS. The trunk was not changed.
     - The partition's sign-off (runs/closure_part_input_hold.rst); the top rebuilt on its views: FF hold after routing
       -20.6 ps on 160 endpoints, against -34.4 ps on 2,138, and its eco's reroute converged with 0 violations
       (runs/closure_top_input_hold.rst).
   * - C-32
     - medium
     - The first sign-off of the partition with the input hold margin failed ``electrical`` on two pins at SS:
       ``hold17047/A`` 0.335 ns and the ``OAI21x1`` driving it 0.330 ns. The eco had seen both after its last
       reroute and left them, since it strengthened only buffers, and ``repair_design`` judges the nets on its own
       estimate.
     - The eco puts a ``BUFx4f`` beside a logic gate that drives a net over the limit, so that the gate drives only
       that buffer.
     - The eco log (``BUFx4f_ASAP7_75t_L behind _28392_``, then 0 pins over the limit) and the partition's second
       sign-off: ``electrical`` passes (runs/closure_part_input_hold.rst).
   * - C-33
     - medium
     - The partition's worst path, ``simd_wb_grant`` to the write-back assembly registers (+2.3 ps at SS in its
       sign-off), runs through three ``BUFx3`` in a row, each driving only the next (70 ps at SS), with 85.6 ps of hold
       at FF at their outputs; ``repair_timing`` left them. The top, built on these views, misses setup at SS on the
       four ``simd*_wb_grant`` inputs (-7.4 ps after its tree).
     - The eco removes, on each path under the setup margin at SS, a buffer that another buffer drives alone, where
       the hold at its output keeps 50 ps (``ECO_UNCHAIN_HOLD_PS``, partition only).
     - A flow session on the signed-off partition's database removed exactly the two later buffers of that chain and
       gave ``assembly[152]`` 36.6 ps (runs/closure_part_unchain.rst).
   * - C-34
     - medium
     - The top's eco left three partition inputs at -2.4 to -3.2 ps of hold at FF (``mc_feed_ready``,
       ``simd_rd_valid``): its fast-corner check took their setup from the eco's own session with both corners loaded,
       15 to 21 ps, which paid for no delay buffer, where one-corner sessions read 49.6 to 55.0 ps at SS. It also asked
       for buffers up to a 5 ps margin or none.
     - The fast-corner check times setup at the slow corner one mode a session, as for hold, and inserts fewer
       buffers, down to those that bring hold to zero, where setup pays for no more.
     - A session on the finished top gave the three pins 49.7, 55.0 and 49.6 ps through the new procedure, equal to a
       session at SS alone; the top's eco run with it (runs/closure_top_input_hold.rst).
   * - C-35
     - medium
     - The top's ``crossings`` failed on the chain ends: the scan stage picks each chain's last register by
       location, and this build ended all four on APB registers (``apb_pslverr``, ``status_wait_q``,
       ``request_wdata``) that the entry for crossings into ``scan_out`` did not name; an entry for the merged core
       reset synchronizer matched no crossing since the APB side's reset hold (C-4).
     - The entry for crossings into ``scan_out`` in func and mbist takes any register (``from = ["*"]``, ``to =
       ["scan_out"]``), since the chip reads ``scan_out`` only in shift and capture; the stale entry is removed.
     - ``crossings`` on the finished top: 15 of 15 (runs/closure_top_input_hold.rst).
   * - C-36
     - high
     - The sign-off's BIST gate simulation of the finished top fails its mbist run from the all-ones initial state,
       and, in a rerun of the same simulation, from one of twelve random ones (seed 7); the synthesis netlist passes
       all of them. After the BIST results are unloaded by scan with ``test_mbist`` high, pattern entry 127 reads
       ``f3b97fbf``/``c4cbfe37`` instead of the march's zeros. A copy of the simulation with a write monitor in the
       table macro's model shows both table macros written at address 127 with ``c4cbfe37f3b97fbf`` at 7.081 us, in
       the core reset that starts the next run (``rst_core_n``, ``test_mode``, ``test_mbist`` and ``scan_en`` all
       low): the table's functional chip and write enables follow registers that still hold scanned data until the
       synchronous resets clear them. The RTL and the synthesis netlist have no scan path, so their registers keep
       the march's end state.
     - The top's table only (a partition reset empties its banks, so the interface promises nothing of a
       partition's macros after a reset). A register that test mode clears asynchronously and that samples the core
       reset synchronizer's output passes the table's functional chip enables; after scan it is low, so the scanned pin
       registers reach no macro until the core reset has cleared them, and in functional use it falls at a reset's
       first edge. The table no longer makes a pending write during a core reset, and the crossing acknowledges a
       table write two cycles after its macro edge, so an access that ends without ``apb_pslverr`` has been performed
       (doc/interface.rst). The bench fails on any table macro access while ``rst_core_n`` is low, except at the first
       edge after it fell when the core ran before it. The changed plan was reviewed first (below).
     - ``bench``, ``coverage`` and ``mutants`` at the top on the new RTL; the new bench check fails 3 times on the
       finished top of runs/closure_top_input_hold.rst (``mbist`` from all ones, the first at 7.125 us, where the
       table read-back then fails as before); the sign-off's ``gatesim`` on the rebuilt top.
   * - C-37
     - medium
     - The top's ``clocks`` failed on one port register in both eco builds on the margin partition:
       ``u_clocking.g_reset_sync_part[1].u_reset_sync.stage2_q`` 48.5 ps after the port registers' mean at SS
       (limit 47.2 ps). Its clock path on the finished top: leaf ``clkbuf_leaf_10_clk_group1`` at 726.3 ps, then the
       eco's far-sink buffer ``eco_clock_far_1`` (52.8 ps with the 94 um wire to the west strip), which the eco added
       for the synchronizers' clock slew (67.2 ps at TT against 60 ps before it).
     - A far-sink group with a register named in ``ECO_FAR_PARENT_SINKS`` (at the top, the partitions' reset
       synchronizers) takes its buffer's input from the net ahead of the leaf driver.
     - A session on the routed top of runs/closure_top_input_hold.rst before its eco, with the eco's far-sink step
       and placement-estimated wires: partition 1's synchronizer at 1,086.8 ps behind the leaf and 1,068.0 ps from the
       net ahead of it, against 1,036.8 to 1,042.4 ps for the other three. The whole sign-off of the top of
       runs/closure_top_reset_race.rst: ``clocks`` passes, port skew 47.0 ps at SS in func, set by
       ``u_pattern_table.pending_wdata_q[0]`` (limit 47.15 ps); the synchronizers are no longer the latest.
   * - C-38
     - high
     - The top at the RTL of C-36, built from a clean checkout, stopped at its global route with 200 overflow (148 on
       M6), all of it at x 0 to 15 um and y 760 to 790 um: the west side strip at the north end of partition 0, beside
       the top strip, where partition 0's ``simd_rd_data`` and ``simd_wb_data`` pins stand. Global placement put more of
       partition 0's port buffers in the top strip than in the top before (97 connections of partition 0's ``simd``
       pins end there, against 66), and left 41 fewer cells in the side strips. A global route with 50 congestion
       iterations read 433.
     - After global placement, the placement stage moves each port buffer of a side-edge port that stands in the
       top strip back beside its port, where it stays a resident of the strip (106 moved in the run below).
     - A scratch run of placement, scan, tree and route from the clean build's grid database: global route overflow 0
       (200 before), also after both repairs; M6 demand 21,655 against 26,200; detailed route 0 violations
       (runs/closure_clean_rebuild.rst). With C-45 the placement of runs/closure_top_reset_race.rst moved no buffer
       back, and that top went through eco and finish to SIGNOFF PASS.
   * - C-39
     - high
     - The top's eco on the scratch route with the placement of C-38 stopped after its three reroute rounds (2, 6 and 9
       violations), all on one new net: the output of the halfway slew buffer that the eco put in the west side strip
       at (1.9, 694.7) um, on the 200 um wire from the channel below partition 0 to ``wire9041`` in the top strip,
       routed through partition 0's north-west corner, where the port buffers stand. The router's shorts are on M6
       inside partition 0's obstruction. The route stage had left 79 pins over the slew limit on the extracted wires
       (up to 343.5 ps against 320 ps), because its design repair on the global route's estimate had no margin.
     - The route stage's design repair takes a 10% slew margin (``ROUTE_SLEW_MARGIN_PCT``), so the wires between
       channels get their repeaters before detailed routing, among all the nets, not in the eco among routed ones.
     - Scratch route from the same tree database: 108 slew violations found against 73, 66 pins over the limit after
       detailed routing against 79, 0 detailed route violations, the failing wire repeated in the route stage; the
       eco on that route and the clean build's top (runs/closure_top_eco_split.rst). The top of
       runs/closure_top_reset_race.rst: 77 pins over the limit after its route stage, 75 halfway buffers in the eco,
       both reroute rounds with 0 violations, and the sign-off's ``electrical`` passes (worst slew 307.3 ps).
   * - C-40
     - high
     - The eco on the scratch route with the slew margin routed its first pass with 0 violations and then stopped in
       its fast-corner hold check: 38 of its 53 endpoints under the margin were output ports (``apb_prdata``,
       ``apb_pready``, ``apb_pslverr``, ``scan_out[32..35]``, hold in shift and capture at FF), and the check's setup
       sessions and its own loop look endpoints up as pins only.
     - Output port endpoints take their setup slack from the eco's own session (their budgets leave 360 ps to 4.5 ns)
       and their delay buffers at the port. The check's sessions in ``corners.tcl`` are unchanged, since a change
       there restamps every stage of both levels.
     - A session on that eco's database: the port lookups, their slacks and 38 port buffers placed
       (runs/closure_top_eco_split.rst). The eco of runs/closure_top_reset_race.rst ran the check to its end: 84
       buffers on 71 endpoints, 28 of them output ports, its round routed with 0 violations, and the sign-off's hold
       at FF is +5.0 ps.
   * - C-41
     - medium
     - The clean build's top ended detailed routing with one metal spacing violation between the pattern table
       macro and its ``rdata_lo[44]`` wire on M2 through all 64 iterations, and the top's route stage stopped on it,
       where the partition's route stage leaves such violations to the eco's reroute.
     - Up to ``ROUTE_ECO_VIOLATIONS`` (10) violations go on to the eco, whose first round reroutes their nets; more
       stop the stage.
     - The eco by hand on that route stage's database took the net into its first round
       (runs/closure_clean_signoff.rst). The route stage of runs/closure_top_reset_race.rst handed its one violation
       to the flow's eco, whose first round ended with 0.
   * - C-42
     - high
     - The eco by hand on the clean build's top (C-41): its first round, 623 nets, read 657 violations in its first
       walk (shorts and spacing with the supply and between nets on M1 to M3, in the channels and the top strip, and
       two scan flops' ``SE`` pins without access point, ``DRT-1231``), and the 64 steps after the retry left all 657;
       the scratch eco of the same flow on a scratch route of the same stages had routed 989 nets with 0.
     - Closed for this placement (the last sentences). The first walk of every eco round counts some 900 violations and the second walk repairs most of them (the
       scratch eco: 966 to 42, then 0); here the second walk stopped on the pins without access point at 657. A first
       reading blamed the stopped walk's wires, which the retry kept, and ``d4f79d5`` destroys the wires of the whole
       round before a retry; with it the retry routed all 623 nets again and came back to exactly 657, so the cause is
       elsewhere, likely in state that the router keeps across the stopped attempt. ``b242a8f`` runs the router's pin
       access on the placement in a session of its own before each reroute and moves every cell with a signal pin left
       without a preferred access point. In the flow's eco of the top of C-45 that check found no such pin, yet the
       round stopped on the same pin, ``part_bist_program[94]``'s ``SE``, at 40% of its second walk, and the retry ended
       at exactly the 507 violations counted when it stopped: the pin has access points, and the retry in the same
       session routes nothing. The router's worker takes a pin's access points only where they lie inside its route box
       and stops when none does. The pin's box on the routed database reaches 3 dbu below the gcell line y = 195,510
       (gcell row 343 of 570 dbu, a clip boundary of the second walk's 14-gcell clips at offset -7), while its access
       point lies 15 dbu above it, so a clip below whose route box the pin's box reaches can take the pin with none of
       its access points (how the router picks a clip's pins was not read). The second round routed again (904
       violations after its first walk, 511 after its second), so the stopped attempt's damage stays in the wires and
       does not come from a router that has stopped working. ``3b7d081``: the cells named in ``ECO_MOVE_CELLS``
       (that flop) move before the first reroute to the nearest free place one to three rows up or down. Closed for
       this placement; a new placement can put another pin on such a place, and the router's rule for the pins a clip
       takes is still unread (5,711 pins lie within 20 dbu of a gcell line, too many to move on geometry alone), so a
       stop on another pin needs that cell named in the setting.
     - The eco by hand on the route stage's database, at ``4fd360e`` and at ``d4f79d5``: 657 violations after round 1
       both times (runs/closure_clean_signoff.rst); the flow's eco of runs/closure_top_reset_race.rst: 507 after
       round 1. A scratch copy of that eco that first moved ``part_bist_program[94]`` three rows up routed its first
       round's 486 nets with 0 violations and no stop (same record), so the cell's place is the cause. The flow's
       eco of ``3b7d081`` moved it to the same place (3 rows up, 10 sites west) and routed both rounds with 0
       violations; the top signed off (same record).
   * - C-43
     - high
     - A core reset of 0.4 to 8 ns that falls up to one APB cycle before the setup phase of a core register or table
       write: the APB side's CORE_RESET, two to three APB edges behind the pin, still reads 0, so the slave raises the
       request. The core's run flag rises about 16 ns after the pin fell, its side of the crossing sees the request low
       once and then takes the new request and performs the write. At the next APB edge the slave sees CORE_RESET high
       and ends the access with ``apb_pslverr``, so BIST_PROGRAM0 holds the refused data instead of March C-, a START
       can run while software is told the write failed, and a table write is performed after the reset. MD-4 had closed
       the race only for a request raised before the reset.
     - After its reset the core's side of the crossing takes a request only once it has seen CORE_RESET, through a
       two-flop synchronizer on ``clk_core``, rise and fall again. While CORE_RESET is high the slave raises no request
       and ends a raised one with ``apb_pslverr``, so every request that the core takes after the fall was raised after
       the APB side saw the reset clear. The crossing table of the interface is unchanged; its paragraph on the core
       reset says when the core takes requests again. The sign-off's crossing list names the new synchronizer.
     - ``reset_core`` (``core_reset_write_sweep``: 650 writes to BIST_PROGRAM0 to 2, BIST_CTRL and a pattern's word 1
       with a core reset of 0.4 to 7.9 ns placed from one APB cycle before to two after the setup phase, each target
       read back); it fails with 86 errors on the RTL before the change and passes after it
       (runs/closure_apb_reset_race.rst).
   * - C-44
     - medium
     - No stage of the top repairs setup in mbist: every stage times with the functional constraints, where
       ``test_mbist`` is 0. A placement of the top at the RTL of C-43 left mbist SS setup at -51.6 ps after the tree
       stage, on the BIST start registers behind ``u_apb_core``'s command register (an ``SDFHx1`` driving 19 fF with a
       302 ps slew, launched 120 ps later than the capture), while func met.
     - The top's eco repairs setup in each mode of ``ECO_SETUP_MODES`` (mbist) at SS on the extracted wires, in a
       session of its own that reads the mode's SDC, by sizing only, and takes over the masters that the session
       changed (``flow/top/mode_setup.tcl``); its legalization and reroute treat them like its own repairs.
     - On that tree stage's database the session took mbist SS from -51.6 to -0.0 ps with seven cells resized. The
       placement of C-45 met mbist at the tree stage (+11.0 ps) without it; the eco of runs/closure_top_reset_race.rst
       ran it on the routed top (3 cells resized), and that top's sign-off reads mbist setup +10.0 ps at SS.
   * - C-45
     - high
     - The top at the RTL of C-43 stopped at its global route with an overflow of 9,579, all in and beside the 3.9 um
       west strip along partition 0: the second global placement, with the registers held in their channels, drew 615
       side port buffers up into the top strip, and the move back after it (C-38) piled them beside their ports among
       logic placed for them elsewhere.
     - The side ports' buffers go back before the second global placement and are held there, after a legalization,
       so that the logic is placed around them. Held overlapping, as the first placement left them, they overfilled
       the strips' bins and the design repair inserted 25,833 repeaters, so the legalization comes first.
     - Placement: no buffer had to go back, 983 repeaters; a global route of the placed database ends with overflow 0
       (327,711 um of wire, against 539,216 um); the tree stage meets func and mbist at SS (+11.0 ps); route, eco and
       finish follow, and the top signs off (runs/closure_top_reset_race.rst).
   * - C-46
     - medium
     - On the top signed off at ``3b7d081`` the eco had levelled the partitions' clock pins on the route stage's wires,
       but its first reroute moved them: partition 1's pin came 11.0 ps later at SS at the finish, with the trunk net to
       its tap 3.2 fF heavier from wires routed beside it. Partition 1's registers came 8.5 ps after the mean of the
       port registers, and the own flat port skew check read +48.3 ps at SS and +47.6 ps at FF against 47.2 ps.
     - The common eco calls a level's edits on the wires of its first reroute, with a reroute round of their own, ahead
       of the fast-corner hold check. The top levels the partition pins again there by the same rule, and where a
       buffer went in it repairs setup by sizing in func and mbist. The partition defines no such edits, and its eco
       rerun wrote a byte-identical database.
     - The eco of ``d475508`` on the databases of ``3b7d081``: pins 452.6, 458.7, 453.7 and 456.9 ps at SS after one
       delay buffer at partition 2; ``targets`` on its finish passed (flat port skew -42.6 to +46.1 ps at SS, -39.0 to
       +45.9 ps at FF). The top laid out again for C-47 levelled the pins to a spread of 10.2 ps at SS and 2.3 ps at FF
       on the rerouted wires (runs/closure_mbist_scan_hang.rst).
   * - C-47
     - high
     - A scan entered in mbist within about 8 to 21 ns of the rise of ``rst_core_n``, and left back to mbist without a
       reset: test mode cleared both CORE_RESET synchronizers to 0 and the reset hold and run flag finished on the
       shift phases, so CORE_RESET read 0 after the scan while the core's side of the crossing, which had not seen it
       high, stayed in WAIT_RESET. Every core register and table access then waited for its acknowledge until the next
       core reset.
     - Test mode sets both synchronizers, so CORE_RESET reads high after test mode until the core's state has passed
       them. While the core's side sees CORE_RESET high it goes to WAIT_CLEAR from every state and drops its
       acknowledge, so every state that scan can leave there ends in that wait and reaches IDLE once CORE_RESET falls.
       After its own reset it still waits for CORE_RESET to rise first (C-43).
     - ``shift`` (``mbist_scan_after_reset_sweep``: 14 trials with ``test_mode`` raised 5.8 to 25.0 ns after
       ``rst_core_n``, eight shift cycles, back to mbist with no reset, then BIST_PROGRAM0 read, written and read back,
       each within 40 APB cycles); 7 of 14 trials hang on the RTL before the change and none after it. ``reset_core``
       still passes (runs/closure_mbist_scan_hang.rst).
   * - C-48
     - medium
     - Flat timing of the top failed hold at FF in shift and capture at -6.2 ps on 15 endpoints, all ``apb_pready`` and
       ``apb_prdata`` outputs, which the sign-off on views and the eco's fast-corner check read at +5.0 ps. A port's
       budget starts at the mean clock arrival of the port registers, and flat timing counts the partitions' own
       registers there, 11.2 ps later at FF for ``clk_shift3``.
     - The top's eco gives its output ports a hold margin of 20 ps at the fast corner in shift and capture
       (``ECO_PORT_HOLD_MODES``, ``ECO_PORT_HOLD_MARGIN_PS``), where their budgets leave them nanoseconds of setup,
       through a hook of the common eco's fast-corner hold check. The check's setup guard stands as it was.
     - The partition's eco rerun with the hook wrote a byte-identical database; the top of C-47 is judged in
       runs/closure_mbist_scan_hang.rst.
   * - C-49
     - high
     - The sweep of C-47 on the final netlist of the top, where the chains really shift: after eight shift cycles the
       APB side's state register holds scanned data. Synthesis encodes that state machine one-hot, so the scanned
       value can set several state bits or none, from which only an APB reset returns, and the request register can
       be left high outside REQUEST, which the core side takes as a request and then waits in ACK for it to fall while
       the APB side waits for the acknowledge to fall. Every later APB access hangs until ``rst_apb_n``. RTL
       simulation has no chains and cannot show it.
     - Test mode also clears the stages of the APB reset synchronizer, while the pin still drives the reset in shift
       and capture, so the APB side is reset for two ``clk_apb`` edges after ``test_mode`` falls, as by ``rst_apb_n``,
       and leaves in IDLE with the request low. Its registers stay in the chains.
     - The sign-off's ``gatesim`` on the top of runs/closure_mbist_scan_hang.rst: the ``shift`` run fails on the final
       netlist from every start (14 of 14 trials hung) and passes on the synthesized netlist; a debug copy of the bench
       printing the state registers of the same netlist showed the APB side's state bits at ``11101`` and ``10011``
       after the scan and the request high, then both sides held one state each, with the request still high, for the 40
       APB cycles of the access (same record). With the fix, a Verilator build of the bench on the scan stage's
       netlist of the next top (chains stitched) hung in none of the 14 trials (runs/closure_scan_exit.rst); the final
       netlist of that RTL has not been built, so the sign-off's ``gatesim`` has not judged it. On the final netlist
       of runs/closure_top_port_reference.rst the sign-off's ``gatesim`` passes all 24 items, ``shift`` included, and
       ``crossings`` passes 15 of 15 items with ``u_clocking.rst_apb_stage_n``.
   * - C-50
     - high
     - A core register write could be performed and still end with ``apb_pslverr`` after a scan in mbist that ended
       before the core's run flag had risen. Test mode set the APB side's copy of the run flag to 1, so CORE_RESET fell
       for two ``clk_apb`` edges after test mode and rose again when the real flag, still low, reached the copy. The
       core's side took the request that the APB side raised in that low and performed it, while the APB side saw
       CORE_RESET high again before the acknowledge and ended the access with ``apb_pslverr``.
     - Test mode clears the run flag's copy, so CORE_RESET stays high after test mode until the run flag has been seen
       high. The top's run flag, once set, stays set until a core reset, also where scan loads it high with its count
       below 11, so CORE_RESET cannot fall and rise again without a core reset. C-43 and C-47 stand.
     - ``shift`` (``scan_exit_write_sweep``: 48 trials, the clocks stopped 0.6 to 4.4 ns after ``rst_core_n`` rises,
       6 to 8 shift cycles, ``rst_apb_n`` released 0 to 10.9 ns into the first APB cycle, a BIST_PROGRAM0 write in the
       first APB cycle after that reset); 6 of 48 trials fail on the RTL before the change, each a write refused yet
       performed, all with the release at the clocks' first edge, and none after it (runs/closure_scan_exit.rst).
       The sign-off's ``gatesim`` passes the ``shift`` run on the final netlist of
       runs/closure_top_port_reference.rst.
   * - C-51
     - medium
     - A core reset asserted while the table's BIST engine runs leaves both table macros enabled at the second
       ``clk_core`` edge after ``rst_core_n`` falls. The engine's enable is a register, and the engine is reset by the
       run flag, which the reset synchronizer clears only at the first edge, so the engine issues once more. The
       interface allows only the first edge. No bench run resets the core during a table BIST; on the netlist, scan
       loads the engine running, and every core reset of the ``shift`` run's sweeps after a scan then meets it.
     - In mbist the engine's enables reach the macros only while the run flag is high, which falls at the first
       edge. Gating them with the pin registers' enable instead, which test mode clears, would drop the first operation
       of an engine that runs on from a scan-loaded state after test mode.
     - ``mbist`` (``core_reset_table_bist_sweep``: the table engine started alone, 300 cycles, then ``rst_core_n``
       asserted 0.02 to 0.92 ns after a core edge); on the RTL before the change all five trials fail with two macro
       accesses at the second edge, and none after it, with all twelve runs passing (runs/closure_scan_exit.rst). On
       the final netlist of runs/closure_top_port_reference.rst the sign-off's ``gatesim`` passes, ``mbist`` included.
   * - C-52
     - high
     - On the routed top, partitions 1 and 2 took their clock 16 to 17 ps later at FF and 19 ps later at SS than
       partitions 0 and 3, in the wires from each fork to its inner tap, and 223 of their inputs missed hold at FF
       (down to -11.7 ps at ``simd_rd_valid`` and ``mc_feed_ready``, with 43 ps of setup at SS). The eco levelled the
       pins by delaying the early ones to the latest, which takes every partition's inputs there, and a delay buffer
       costs about twice its hold at SS, so setup could not pay for the repair (ten inputs left at -10.7 to -17.0 ps in
       the stopped eco of runs/closure_scan_exit.rst).
     - The eco first gives a partition clock pin more than 20 ps after the earliest (sum of the corners) the low-Vt
       master of its mux, and delays the others only for what is left; the top's fast-corner hold check buffers with
       ``BUFx2_ASAP7_75t_L`` at its measured hold per buffer (9 ps at FF) and setup cost (19 ps at SS). The tree stage
       still balances the pins on placement estimates, which do not show the slow routed wires.
     - One-corner sessions on the route stage's database and wires: with the low-Vt muxes, 47 endpoints under 5 ps at
       FF (from 223), the worst -4.6 ps with 26 ps of setup; with one low-Vt buffer on the pin as well, +4.6 ps of hold
       and +9.9 ps of setup (runs/closure_top_relayout.rst). The eco's own session put the pins 3.9 ps apart at SS and
       12.4 ps at FF. On the finished top of runs/closure_top_port_reference.rst the sign-off's ``slack`` check passes,
       hold at the partitions' inputs at FF included.
   * - C-53
     - high
     - The top's M7 straps reach the M2 rails through via stacks whose landing pads cover M3 and M4 under each strap at
       every rail. In the gap between the table macros and the strip below them, which every wire between the top
       strip's logic and the spine passes, placement packed the bins over the two strap pairs of the gap to 94 and
       101%. The eco of runs/closure_top_relayout.rst stopped with 13 routing violations between those pairs that
       three reroute rounds left, and the route stage of the next placement ran into its three-hour time-out with 141
       of its last 143 violations under them.
     - The top's placement puts a placement blockage, 0.2 um wider on either side, under each M7 strap pair between
       the tables' outer edges, from the partitions' north edge to the die's top, and every later legalization keeps
       them; the finish takes them out before the fill. Before a reroute round on what the last round left, the eco
       also moves every cell within 0.3 um of a violation to a free place one to six rows away.
     - Placement with the blockages: no cell overlaps them, func setup +2.4 ps at SS (runs/closure_top_gap_straps.rst).
       The route stage of the layout of runs/closure_top_port_reference.rst, with them: detailed routing ended with
       0 violations after 14 iterations (5,517 after the first), the stage in 2,903 s.
   * - C-54
     - high
     - The port budgets start at the register that the sign-off's SDC helper chooses as nearest the mean clock
       arrival, and it chooses when the SDC is read. The flow's sessions read the SDC before they estimate or extract
       the wires, so the choice is made on timing without wires; the sign-off reads its SPEF first. On the top with the
       strap blockages the flow chose ``u_pattern_table.pending_index_q[0]``, a gated register whose late arrival with
       the wires is 763.4 ps at SS against a mean of 650.8 ps, and its tree stage read -49.4 ps of setup at the
       partitions' west inputs, its route stage -102.7 ps after resizing 2,409 cells for it.
     - Every top session that times the ports after the tree has its wires before the helper chooses: a session on
       placement or global-route estimates reads its constraints as before the tree, propagates the clocks (the
       estimate gives an ideal clock's nets no wires), estimates, and reads them again with the tree; the eco, the
       finish, the routed mode sessions and the top's views read the extracted wires ahead of the constraints. The
       mode reports name the reference registers. The partition's own flow still reads its SDC before its estimates;
       the partition was left as it is, and its sign-off passes.
     - A session on the tree stage's database at SS with the wires estimated first chose ``part_op_pattern[4]`` and read
       +19.3 ps at ``u_part1/simd_wb_grant`` and +9.5 ps worst in func (runs/closure_top_gap_straps.rst). With the
       change (runs/closure_top_port_reference.rst), on the same placement: with the clocks left ideal for the
       estimate the clk_core mean was 311.0 ps at SS and the tree stage read func setup -59.6 ps; with them
       propagated the mean is 641.5 ps, the reference ``part_bist_program[218]``, and the tree stage read +10.2 ps
       in func and +8.2 ps in mbist.
       On the finished top the sign-off's ``slack`` check passes in every mode and corner.
   * - C-55
     - high
     - On the finished top of runs/closure_top_port_reference.rst the sign-off's ``clocks`` check fails: 107 clock
       pins of the top strip's register group over the 60 ps slew limit at TT (97.5 ps at
       ``u_sequencer.descriptor_q[2][10]``), and the port skew at SS 48.6 ps against 47.15 ps at
       ``u_sequencer.input_valid_q``, one of 48 port registers. Two leaf buffers of that group's tree
       (``clkbuf_leaf_1_clk_group0_regs`` and ``clkbuf_leaf_2_clk_group0_regs``) stand at x = 2.9 um, the die's west
       edge, already in the tree stage's database, with their registers at x = 19 to 29 um; another
       (``clkbuf_leaf_22_clk_group0_regs``) stood at the die's top, 48 um above and 24 um beside a register it clocks.
       On the tree stage's database nearly every buffer of that tree stands on the strip's outer edges: 9 of its 30
       leaf buffers at x = 2.9 um, 11 at x = 143.3 to 144.7 um, 9 and its root in the die's top row (y = 850.5 to
       851.0 um); one leaf spans x = 2.7 to 71.9 um, another y = 791.9 to 850.2 um, against a cluster diameter of
       30 um. So the strip's interior had no free site for them where the builder put them. The strip also holds
       the six blockages of C-53 (about 11 um of its width); the last finished top, without them, met the check. That
       the blockages took the room is a guess, not yet tried.
     - None yet. The pending list holds both items with these figures.
     - The sign-off's ``clocks`` check on that top (runs/closure_top_port_reference.rst).
