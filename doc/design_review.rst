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
       it has seen it low. An access that reached the core completes there, and the interface chapter gives the APB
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
