# Rustaq-OPB

Rustaq-OPB is the matrix operand buffer of one GPU compute unit, built in ASAP7 at a core clock of 1.06 GHz. It takes
1,024-bit register rows from the four SIMDs' register files on its west edge as 512-bit half rows, swizzles them through
cross-lane permute stages into systolic feed order, writes them into ping-pong banks, and streams one 256-bit BF16 feed
word per cycle to each of four matrix cores on its east edge. FP32 results come back, are dealt back to register lane
order, staged, and written back whenever the register file grants a write port. The top level `opb_top` holds four
copies of the hardened partition `opb_part` (one per SIMD, six `fakeram7_64x256` each), the wave-op sequencer, a
128-entry pattern table in two `fakeram7_128x64` loaded over APB, memory BIST at speed, and staggered-clock scan.

<img src="runs/closure_top_port_reference.png" alt="The finished top level at the current RTL (runs/closure_top_port_reference.rst): the top strip with the two table macros above the four partitions" width="110">

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review is [doc/design_review.rst](doc/design_review.rst).

## Status

The top at the current RTL is laid out and finished: placement, scan, tree, route, eco and finish with the flow of
`c941ef7` (`runs/closure_top_port_reference.rst`), and its whole sign-off gives
**SIGNOFF FAIL** on one check, `clocks` (29 checks pass, DRC, LVS, `gatesim`, `crossings`, `slack` and
`electrical` among them): 107 clock pins of the top strip's register group over the 60 ps slew limit at TT, and one
port register's skew at SS 48.6 ps against 47.15 ps (C-55). Both now stand in the pending list, and the `clocks`
check run alone with them reads open. The partition gets
**SIGNOFF PASS** at the current RTL (28 checks, rebuilt from an empty build folder on this machine, figures
unchanged). The design is **not signed off**: besides C-55, the project's own flat timing check fails on setup at SS (-21.9 ps
in func, -22.6 ps in mbist) and its targets check on the flat port skew at SS (-59.5 ps against 47.2 ps); see Open. Figures name their run, and the run table (`runs/index.rst`) gives each run's commit. This section
describes the RTL of `27da4b9`, the bench of `db35ed1` and the flow of `c941ef7`.

- RTL: after a scan load the APB side is reset for two `clk_apb` edges after test mode (C-49); the run flag's copy is
  cleared in test mode and the run flag stays set until a core reset, so a core register write after a scan is either
  refused with `apb_pslverr` or performed, never both (C-50); the table's BIST engine reaches its macros only while
  the run flag is high, so a core reset during a table BIST enables no macro after its first edge (C-51). On the
  final netlist the sign-off's `gatesim` passes all 24 items, the `shift` run with its C-47 and C-50 sweeps and the
  `mbist` run with its C-51 resets among them, and `crossings` passes 15 of 15 items.
- Routing under the M7 strap pairs across the table macros (C-53): placement blockages under each pair. The route
  stage's detailed routing ended with 0 violations after 16 iterations (43 minutes), and each of the eco's three
  reroute rounds ended with 0.
- The port budgets' reference register (C-54): every top session that times the ports after the tree has its wires
  before the sign-off's helper chooses the register, with the clocks propagated for an estimate. The finish stage's
  one-corner mode sessions read setup +12.3 ps at SS in func and +13.4 ps in mbist, hold +5.0 ps at FF, and no pin
  over the slew limit.
- Hold at the partitions' inputs (C-52): the eco gave partitions 1 and 2 the low-Vt masters of their clock muxes and
  its fast-corner hold check buffered the inputs still under its margin; the sign-off's `slack` check passes.
- Slew: the sign-off's `electrical` check passes on every pin.
- Own checks on the final databases (`make -k -j 2 own-checks`): `scan-shift-final`, `four-state-final`,
  `bist-gatesim` and `ir-levels` pass (workload drop 1.257% VDD summed over the levels); `flat-timing` and `targets`
  fail as above. The `targets` self-test stops on the design's own port skew, so `scripts/targets.py` was run alone
  for its table.
- The mbist_faults run checks that each BIST element runs in its own address order; a planted fault that keeps the
  first element's order fails that run (`signoff/opb_top.toml`, `[[fault]]`; `make faults-top` in CI).
- `make handoff`, the release run and release 1.0 were not run at this RTL. The hand-off of
  `runs/closure_top_reset_race.rst` describes the top at the RTL of C-43.
- No eco script or metal patch outside the flow exists for this RTL; the top's eco is the flow's stage
  (`flow/top/eco.tcl`). Its moves of cells beside violations before a reroute round (`7e9ee2c`) ran in no round,
  since every round ended clean.

RTL freeze was declared at `8b2fe9f`. The closure RTL changes (`bd3778a`, `67a2627`) each name their finding. The
outline is a goal in the locked limits (27,400 um2 for the partition, 126,100 um2 for the top), and the IR shares are
1.0% for the partition and 1.4% for the top.

Closed:
- Specification, interface, design review: two reviews of the plan, one of the partition's floorplan changes, one of
  the changes after the first pass, one of the closure RTL changes and one of the table's reset change; the closure
  findings C-1 to C-48, C-37 to C-45 shown in the finished top of `runs/closure_top_reset_race.rst` (C-42 for that
  placement only: the router's rule for such pins is unread, so the moved cell is named in a setting), and C-46 to
  C-48 in the top of `runs/closure_mbist_scan_hang.rst`. C-49 to C-54 in the top of
  `runs/closure_top_port_reference.rst`: C-49, C-50 and C-51 in the RTL, its bench and the sign-off's `gatesim` on
  the final netlist, C-52 (hold at the partitions' inputs), C-53 (routing under the strap pairs across the tables)
  and C-54 (the port budgets' reference chosen on wires) in the flow and that top's sign-off. The interface chapter with every rule that verification needs, each read
  against the RTL.
- Full-size RTL at both levels with `LANE_WINDOW` = 8 and the closure changes (`runs/closure_rtl.rst`).
- The self-checking testbench with a check for each closure change; bench, coverage and mutants pass at both levels on
  the RTL of `6277f53`, and in the partition's whole sign-off with the gate-level BIST runs.
- The partition: SIGNOFF PASS from two clean checkouts (`runs/closure_clean_rebuild.rst`,
  `runs/closure_clean_signoff.rst`) and again from an empty build folder at the current RTL
  (`runs/closure_top_relayout.rst`), as before with the input hold margin and with the buffer chains removed (`runs/closure_part_input_hold.rst`, `runs/closure_part_unchain.rst`).
- The top at the RTL of C-43: SIGNOFF PASS on `3b7d081` (`runs/closure_top_reset_race.rst`). That RTL has the hang
  of C-47, so the top of the current RTL replaces it.
- Scan in mbist soon after a core reset (C-47): RTL, interface, and the `shift` sweep, which fails on the RTL before
  the change (`runs/closure_mbist_scan_hang.rst`). Its gate-level part is open (C-49).
- A core register write after a scan that ends before the run flag rises (C-50): RTL, interface, and the `shift`
  sweep, which fails on the RTL before the change (`runs/closure_scan_exit.rst`).
- Flat hold of the APB outputs in shift and capture (C-48) and the flat port skew (C-46): met on the top of
  `runs/closure_mbist_scan_hang.rst`.
- The table across a core reset and after scan (C-36): RTL, interface, bench check, and `gatesim` on the final top.
- Core register and table writes against a short core reset (C-43): RTL, interface, and the `reset_core` sweep, which
  fails on the RTL before the change.
- Hold at the partitions' inputs at the top (C-31), the top's DRC cut pitch (C-13), the flow timing as the sign-off
  does (C-9, C-26), the eco's slew buffers, buffer chains and fast-corner check (C-32 to C-34), the chain ends'
  crossings entry (C-35), and the earlier closure items (C-14, C-16 to C-18, C-23, C-25, C-27 to C-30), each with its
  run in `doc/design_review.rst`.
- The repeated flow code folded: the stage openings of the partition's route, eco and finish
  (`open_routed_part`), `check_placed`, `report_placed_slack`, `top_estimates`, `draw_through_sinks`, one chain
  tracer for both levels, one `clock_arrival`, `report_corner_slacks` and `corner_pin_slacks`; the stamps count paths
  from the checkout. The clean build ran the partition's stages with all of them. Then the stage openings of both
  levels (`use_flow`, `kit_estimates`, `open_top_stage`), the top's repair on legal positions and the clock gates'
  test enables of both scan stages (`enable_clock_gates`), checked byte for byte (`runs/closure_top_eco_split.rst`)
  and run in the second clean build.
- The crossing entries of both levels against their scan-stage netlists, and the bench's check of each BIST element's
  address order with its planted fault, both in CI (`runs/crossings_scan_stage.rst`).
- The hand-off build (`make handoff`, with a self-test in CI) and the integration notes (`doc/integration.rst`).
- CI: `.ci/run` on a clean clone with an empty HOME passed on `7c91862`, `f316b4a`, `b82a224`, `d4f79d5`, `4195340`,
  `d68856e` and `3b7d081`, and at the current RTL on `c5d6ee7`, `3c83dca`, `456c3de`, `8487907`, `951b5a9` and
  `98ce3f2` (with the crossings and faults checks; 44 minutes beside a partition build at twelve threads), and on
  `7e9ee2c`, `dfb4e3c` and `4267460` (about 45 minutes each, beside the top's tree and detailed routing, which they
  slowed), and on `7e1cfd5`, `c941ef7` and `450e8f5` (25 to 30 minutes, beside the partition's build, the top's eco
  and the top's sign-off), and on `22cb10d` (the pending list with C-55).

Open:
- The top's clocks (C-55, sign-off `clocks`): on the finished top of `runs/closure_top_port_reference.rst`, clock pin
  slew at TT up to 97.5 ps against 60 ps on 107 pins of the top strip's register group (`clk_group0_regs`), and port
  skew at SS in func 48.6 ps against 47.15 ps at `u_sequencer.input_valid_q`. From the tree stage on, nearly every
  buffer of that group's tree stands on the strip's edges (9 leaf buffers at the die's west edge, 11 at the east
  edge, 9 and the root in the top row), with leaves spanning up to 69 um against a cluster diameter of 30 um: the
  strip's interior gave them no free site. That the strap blockages of C-53 took that room is a guess, not yet tried. Mending it means the tree stage again, and so route, eco, finish and sign-off (about two and a half
  hours on an idle machine in that run).
- Flat timing (own check) on the top of `runs/closure_top_port_reference.rst`: setup at SS -21.9 ps in func on 446
  endpoints and -22.6 ps in mbist on 516; hold passes in every mode (+1.9 ps at FF in func and mbist, +5.2 ps in
  shift and capture). The sign-off on the partition's views meets setup. Both figures are within those listed before
  the first closure round (-28.7 ps and -26.8 ps) and worse than the last finished top's (-17.5 and -17.7 ps); the
  failing paths of this run were not read.
- Flat port skew (own check `targets`) at SS in func: -59.5 to +44.5 ps about the port registers' mean of 755.7 ps,
  against 47.2 ps; at FF -37.5 to +45.6 ps, which passes. This is worse than the -45.5 ps listed before the first
  closure round; which registers come 59.5 ps early was not read. The `targets` self-test stops on it, since its
  planted fault cannot be told from the design's own miss.
- `make handoff`, `signoff run --release` and release 1.0 on the current databases. No single `make -k signoff` from a
  clean checkout has run through both levels at this RTL.
- Known weaknesses are listed at the end of this file.

## Targets and results

Partition figures are from the whole sign-off of the partition with the input hold margin, SIGNOFF PASS
(`runs/closure_part_input_hold.rst`, flow and sign-off of `f7e0b95`), with the unchained partition's in brackets
(`runs/closure_part_unchain.rst`, `b13ab74`; the clean rebuild of `runs/closure_clean_rebuild.rst` gave the same
databases and the same figures within 0.1 ps, SIGNOFF PASS); top and flat figures, where a row names it, from the whole sign-off of the top at the current RTL, SIGNOFF FAIL
on `clocks` alone, and the own checks on its databases and the partition's (`runs/closure_top_port_reference.rst`,
flow of `c941ef7`, RTL of `27da4b9`). Rows that name an older record keep its figures.

| target | required | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | WNS >= 0 in every mode | partition: +2.3 ps in func and mbist (+15.5 and +14.7 ps); top: +12.3 ps (the sign-off's figure; +12.3 ps in func and +13.4 ps in mbist in the finish stage's sessions), shift and capture met; flat: -21.9 ps in func, -22.6 ps in mbist | `runs/closure_part_input_hold.rst`, `runs/closure_part_unchain.rst`, `runs/closure_top_port_reference.rst` |
| hold at SS and FF, 8 ps uncertainty | WNS >= 0 in every mode | partition: +13.9 ps at SS, +7.5 ps at FF (+12.0, +7.9 ps); top: +5.0 ps (the sign-off's figure), the partitions' inputs included; flat: +1.9 ps at FF in func and mbist, +5.2 ps in shift and capture, met in every mode | `runs/closure_part_input_hold.rst`, `runs/closure_part_unchain.rst`, `runs/closure_top_port_reference.rst` |
| port budgets | west in 400 / out 380 ps, east 330 / 330 ps, APB 5 ns, scan_en 1.5 ns, test ports 2.5 ns | in the constraints of every mode; the sdc check passes at both levels | `runs/closure_part_input_hold.rst`, `runs/closure_top_reset_race.rst` |
| tile latency, uncontended | at most 10 cycles | 7 cycles | bench run latency (`make function-top`) |
| sustained feed rate | 100% | 100% (lowest partition) | bench run workload |
| sustained result rate | 100% | 100% | bench run workload |
| SLVT share | at most 32% of cells | 0% at both levels | `runs/closure_top_reset_race.rst` (targets) |
| starting utilization, partition | 48% | 48.5% (the targets check on the floorplan) | `runs/closure_top_reset_race.rst` (targets) |
| partition outline | goal at most 27,400 um2, edge ratio 1.4 | 139.374 x 194.400 um, 27,094 um2; edge ratio 1.401 | `runs/closure_part_input_hold.rst`, `make check-floorplan` |
| top outline | goal at most 126,100 um2 | 126,040 um2 (the sign-off's die area) | `runs/closure_top_reset_race.rst` |
| channels between partitions | at most 10 um | 4.32 um | `runs/closure_top_reset_race.rst` (targets) |
| skew at port registers | 5% of the period (47.2 ps) about the mean | partition: 38.9 ps at SS, 34.9 ps at TT, 36.2 ps at FF; top: 48.6 ps at SS in func against the sign-off's bar of 47.15 ps (C-55); flat: -59.5 to +44.5 ps at SS (fails), -37.5 to +45.6 ps at FF | `runs/closure_part_input_hold.rst`, `runs/closure_top_port_reference.rst` |
| static IR, workload | 3% at 1.25 x power: 1.4% top, 1.0% partition at 1 x | partition, sign-off: 0.33% VDD, 0.31% VSS; top, sign-off: `ir` passes; own check: partition 0.380%, top 0.877%, sum 1.257% VDD (VSS 1.162%) | `runs/closure_part_input_hold.rst`, `runs/closure_top_port_reference.rst` |
| static IR, scan shift with random fill | as above | own check: partition 0.056%, top 0.441%, sum 0.497% VDD | `runs/closure_top_port_reference.rst` |
| scan chains | 8 balanced per partition, 4 in the top | partition 8 chains of 591 to 592 flops; top 4 chains of 625 to 626 flops with 12 lockup latches; all 36 shifted on the final netlists | `runs/closure_part_input_hold.rst`, `runs/closure_mbist_scan_hang.rst` (scan-shift-final) |
| cells | partition about 26,000 (limit 52,000), top's own about 14,000 (limit 28,000) | partition 22,892 at synthesis, 21,045 standard cells in the sign-off's count; top's own 6,408 at synthesis, 6,165 logic cells in the sign-off's count | `runs/closure_part_input_hold.rst`, `runs/closure_mbist_scan_hang.rst` |
| macros | 26 | 26: six `fakeram7_64x256` in each partition, two `fakeram7_128x64` in the top | |
| bench, coverage, mutants | pass | pass at both levels (the sign-offs' bench, coverage and mutants checks); the top's and the partition's on the RTL of `27da4b9` with the bench of `db35ed1` (`make function-top`, `make function-part`, CI's dry run of `98ce3f2`) | `runs/closure_part_input_hold.rst`, `runs/closure_scan_exit.rst`, `runs/crossings_scan_stage.rst` |
| BIST at speed on the final netlists | pass | partition: pass; top: the own `bist-gatesim` passes (mbist and mbist_faults at 0.943 ns), and the sign-off's `gatesim` passes all 24 items on the final netlist | `runs/closure_part_input_hold.rst`, `runs/closure_top_port_reference.rst` |
| DRC, LVS, routing | clean | partition: pass (56 windows drawn); top: DRC (258 windows drawn), LVS and routing pass | `runs/closure_part_input_hold.rst`, `runs/closure_top_port_reference.rst` |
| whole sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (four builds, the last on a replaced machine, `runs/closure_top_reset_race.rst`), again at the current RTL from empty build folders (`runs/closure_top_relayout.rst`, `runs/closure_top_port_reference.rst`); top at the current RTL: SIGNOFF FAIL on `clocks` alone (29 passed; C-55, now in the pending list); the own flat-timing and targets checks fail | `runs/closure_top_port_reference.rst` |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as
signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3, GNU
make, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7` (read where it lies, never
copied).

## Use

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks at both levels, the reference model's tests, the
four-state reset check, the flow through placement of `opb_part` with the floorplan check, `signoff run --early`
on the partition's placed database and the top's synthesized netlist, the sign-off's crossings check on each level's
scan-stage netlist (`make crossings-part crossings-top`; the top's in `build/flow/crossings`, on partition views
written from the partition's scan stage), and last the planted faults of `signoff/opb_top.toml` (`make faults-top`).

The sign-off, which takes hours and runs outside CI:

    make -k signoff

It builds the partition from RTL to GDS and its views (`make views-part`), then the top to GDS (`make finish-top`),
runs `signoff run` whole on each level (`build/signoff/opb_part`, `build/signoff/opb_top`, figures recorded in
`runs/signoff.csv`), and then the project's own checks on the final netlists, each after its self-test:
`scan-shift-final`, `four-state-final`, `bist-gatesim`, `flat-timing`, `targets` and `ir-levels` (`signoff.mk`).
With `-k` every check runs even after one has failed.

The hand-off, after the sign-off: `make handoff` puts each level's final database, GDS, abstract LEF, Liberty at SS,
TT and FF, netlists, the sign-off's SPEF and SDC, and a manifest with checksums and the commit into `build/handoff/`.
It ran on the final databases of `runs/closure_top_reset_race.rst`.

Other targets: `make route-part`, `make eco-part` (hold and setup repair on the extracted wires, and reroute of the changed nets and of any routing violation), `make finish-part`, `make place-top`, `make cts-top`, `make bumps-top` (the bump map in `signoff/opb_top.power.toml` from the top's grid), `make ir-top` (the top's
static drop at planned power with the bump map), `make cell-counts`, and `make four-state` (with
`NETLIST="TOP.v PART.v"` on netlists). A whole sign-off run on an earlier database names it with `-D`, for example
`signoff run signoff/opb_part.toml -D part_final=cts`. `build/` holds every generated file and can be a link to a
cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers, synchronizers, BIST engine), `part/`, `top/`, `models/` (macro models for simulation) |
| `tb/` | the top-level self-checking testbench and the macro fault package |
| `model/` | the Python reference model and its tests |
| `sdc/` | constraints for each level and mode |
| `flow/`, `scripts/` | the Yosys and OpenROAD flow, one script per stage, and its Python runner and checks |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `doc/` | specification, interface, design review, model, integration notes |
| `runs/` | run table and records |
| `tests/` | test inputs the project writes (`cases/`) and its own check benches |

## Known weaknesses

- The strap blockages of C-53 move the crowd beside them (a bin 1.5 um east of one at 104% in
  `runs/closure_top_gap_straps.rst`); one route and one eco with them ended clean. The eco's moves of cells at the
  violations that a reroute leaves have not run in an eco, since no round has left any.
- The partition's own flow still reads its SDC before its estimates, so its stage reports and repairs after the tree
  choose the port budgets' reference on timing without wires (C-54); the partition was left as it is, and its
  sign-off, which reads its SPEF first, passes.
- The top's main sessions (route, eco) hold both corners, so the reference register is chosen for both at once; the
  eco's session read setup -15.4 ps at SS where the finish's one-corner sessions and the sign-off read +12.3 ps.
- The top's eco moves the cells named in `ECO_MOVE_CELLS` before its first reroute, because the router stopped on
  one flop's `SE` pin (DRT-1231) although the pin access check found its access point (C-42). The rule by which the
  router's clips take pins is unread, so another placement can stop on another pin, whose cell must then be named.
  In the eco of `runs/closure_top_relayout.rst` the first attempt of the first reroute stopped after about half an
  hour on `u_sequencer.queue_entry_q[1][42]`'s `SE` pin, and the round started again with those wires destroyed.
- The tree stage balances the partition clock pins on placement estimates. On the routed top of
  `runs/closure_top_relayout.rst` the wires from the forks to the inner taps made partitions 1 and 2 16 to 17 ps late
  at FF (C-52). The eco's low-Vt mux takes back about 23 ps of the sum of the corners' arrivals, no more; a larger
  difference falls back to delaying the other pins, which takes hold from every partition's inputs.
- The top's fast-corner hold buffer (`BUFx2_ASAP7_75t_L`) has its hold per buffer and its setup cost measured at the
  partitions' inputs alone (9 ps at FF, 19 ps at SS); on heavier nets a buffer costs more setup than the check counts.

- Scan defines every register of the core side of the APB crossing (the APB side is reset after test mode). A scan
  load that leaves the core side in the state that performs an access makes that register write at the first core
  edge after test mode, before the side waits for CORE_RESET to clear. RTL simulation has no chains, so no bench run
  loads such a state.
- Mutants that survive the bench, none reachable by a test that keeps to the specification: at the top a staging read
  term that only adds dropped reads, the reset of the core side's request synchronizer and of the APB side's run flag
  synchronizer (both seen only around an APB reset or test mode, where the interface sets no latency), and the
  `test_mbist` term of the partition's internal feed valid (the pin gate covers it); in the partition the reset value
  of the fill side's tile counter (loaded before it is read) and `seq_run` on `simd_rd_valid` (it acts only in the
  cycles before the partition's own reset arrives, which only a partition-level bench could drive).
- The clock muxes are combinational `AO22` cells, so `test_mode` may change only with the clocks stopped, as the Modes
  section of the interface states and the bench now asserts. RTL simulation cannot show that the muxes make no glitch.
- The core side's request synchronizer is still cleared by the APB reset (the mirror of C-4 on the other side); the
  sign-off does not judge reset-domain crossings, and the bench's reset runs pass.
- After a scan load that sets the run flag, CORE_RESET falls after test mode although the core domain holds scanned
  state; the interface says only that the ports are undefined after scan until the resets.
- On the RTL every write of the C-50 sweep is refused with `apb_pslverr`, since the run flag has not risen by then,
  so its check of a performed write is reached only on netlists, where scan can load the run flag high (4 of 48 on
  the scan stage's netlist of `runs/closure_scan_exit.rst`).
- The top's global placement depends on the thread count: at 12 threads its density iterations diverged where runs at
  7 converged. The second pass is now the initial placement alone; the first still runs them, stopped at 15%.
- A read of BIST_RESULT within 16 core cycles of a BIST_SELECT write can only be reached in simulation by slowing
  `clk_core`, since the APB crossing itself takes longer; the bench does so for part of its BIST run.
- The partition is 12% below the planned 26,000 cells at the chosen lane window (22,898 at synthesis), because the
  plan's estimate was high; it was neither padded nor cut.
- The partition's `seq_run` input reaches the west and east handshake outputs through one gate each. Its budget is now
  200 ps, which the top must meet with its run register and reset synchronizer at the pin; the top has not yet been
  routed on it.
- The tree's port window is judged on placement estimates. On the rebuilt partition the routed wires put one clock
  gate's port registers 23 ps earlier than the estimate, so the eco measures them again and delays them on the routed
  wires.
- Hold repair in the flow runs in sessions with both corners loaded, where fast-corner hold on the west inputs read
  +8.2 ps against the sign-off's -5.2 ps. The eco therefore checks FF hold one mode and one corner a session after its
  passes and inserts delay buffers on endpoints under 5 ps; the tree and route stages still rely on their margins.
- The flow's shift tables leave the registers behind clock gates untimed, since OpenSTA passes no edge through a gate
  whose test enable is held at 1; the sign-off times them, and the repair sessions, where `scan_en` is free, do too.
- The eco's detailed routing walks the whole partition twice however few nets changed (26 minutes at twelve threads
  for 1,236 nets).
- The drop analysis of the top's own IR estimate now draws each block's current along its supply pins, one sink a
  5.4 um piece, where the solver alone drew it at the middle of each pin shape. Most of the fall from the first pass's
  2.2% comes from this change of model, not from the wider mesh (the specification's power section compares the two);
  the sign-off's ir check models the blocks in its own way.
- At the partition's goal height the channels on the 8.64 um row-pair grid would be 3.24 or 11.88 um, neither within
  4 to 10 um, so the partition keeps its first-pass outline.
- `signoff/opb_top.power.toml` describes the new grid, so the top's ir and grid checks match only a top rebuilt on it.
- Repairing the top's hold at the fast corner first cannot see setup at SS: on the development build, func setup at SS
  fell from -20.1 to -35.4 ps on `mc*_feed_ready` into the partitions (before the closure RTL moved those gates).
- The top's scan stage stitches by location, so which APB register ends a chain follows the placement; the crossing
  entry for those ends names the register families seen so far.
- The eco legalizes with the cells within 10 um of a new one free and the rest locked, and where that leaves a cell
  no room it frees the cells near that cell and tries again. Its repair times the nets it creates without wires
  (EST-0027), and the router may move wires of nets that no change touched (a clock branch net gained 8.5 fF in one
  try), so the eco's figures are a forecast; the partition's converged only at a 5% slew margin
  (`runs/closure_part_eco_retry.rst`).
- The top's tree levels each channel's group with its partition on placement estimates, which put the four
  partitions' clock pins within 0.8 ps at SS; on the routed wires they spread over 26.4 ps (449.2 to 475.6 ps). The
  eco now levels the pins again on the routed wires, one delay buffer at a time (a session on the last finished top
  took 16.9 ps to 9.7 ps at SS), before it levels the groups; no top has yet run that eco.
- Hold at the partitions' inputs rests on a flow-only margin in the partition (C-31): the derates still count the
  clock trunk that the inputs' reference register shares with the partitions twice, and the top's control inputs
  into the partitions (`simd_rd_valid`, `mc_feed_ready`) keep only 1.6 to 5 ps of hold at FF after one delay buffer
  each (`runs/closure_top_input_hold.rst`). The trunk's insertion delay (some 700 ps at SS) was not shortened.
- The eco's halfway slew buffers on the wires down the side strips (C-27) stand in strips that the port buffers
  crowd; with the partition taking the read data's hold, the top's eco converged with them (0 violations).
- The eco's own timing session loads both corners, where the port budgets' reference register differs from a
  one-corner session's: it read FF hold -24.3 ps where the sign-off read -34.4 ps on the same wires, and setup at SS
  -29.6 ps where the sign-off read +4.6 ps; its repair passes work on those figures. The fast-corner check that
  follows times hold and setup one mode and one corner a session, as the sign-off does (C-34).
- During one of the partition's eco tries the global router's incremental route wrote two congestion reports with
  unreadable names into the working directory, not to the file the eco named; they were deleted.
- While the feed is stalled the bank macro is read again in every cycle, and the staging macros repeat dropped reads
  while grants are withheld; both cost macro power, not function.
- Repeated code that the duplicates tool still lists in the flow: the settings files, whose runs of `export` lines
  match in shape at both levels but name different settings or carry each level's own reasons, and one-line stage
  openings that now differ in their arguments only. The last folding (`use_flow`, `kit_estimates`,
  `open_top_stage`, `repair_on_legal_positions`, `enable_clock_gates`) was checked by running the partition's
  floorplan to tree stages and the top's placement from their clean-build inputs: the databases are byte for byte
  those of the stages before the change, and the top's scan stage gives the same figures and chains.
- The flow's stamps name the upstream checkpoint by its path under the build folder, so a copy of a build folder
  reruns every stage unless its stamps are moved to the copy's path; the second eco of the top (`build/top2`) ran so,
  with its stamps moved by hand.
- The table's BIST engine is not held off the macros after scan (C-36, review R-5), so that a state loaded by scan
  runs from its first edge; after a scan with `test_mbist` high, `test_mbist` must fall in the core reset before the
  clocks run. The partitions' macros are not gated after scan either; a partition reset empties its banks.
- A table write is now acknowledged two core cycles after its macro edge, behind any sequencer read of the same
  cycle, so its wait states follow the sequencer's reads as a table read's already did (review R-3).
- No gate-level simulation with delays is run, so a runt chip enable or a race at an asynchronous reset assertion is
  not simulated (review R-6).
- The top's placement left more of partition 0's port buffers in the top strip in the clean build than in the one
  before, and its global route overflowed at that corner of the west strip (`runs/closure_clean_rebuild.rst`): the
  side strips have little margin, and a small netlist change moved the top over it. The placement stage now moves
  such buffers back beside their ports; only a scratch run through the route stage has shown it (0 overflow, 0
  violations).
- The partition's flow and the top's synthesis, run side by side, raced on unpacking one kit view; each process now
  has a part file of its own.
- The partition's eco removes buffer chains only where 50 ps of hold stays at their output; the tree and route stages
  still build such chains.
