# Rustaq-OPB

Rustaq-OPB is the matrix operand buffer of one GPU compute unit, built in ASAP7 at a core clock of 1.06 GHz. It takes
1,024-bit register rows from the four SIMDs' register files on its west edge as 512-bit half rows, swizzles them through
cross-lane permute stages into systolic feed order, writes them into ping-pong banks, and streams one 256-bit BF16 feed
word per cycle to each of four matrix cores on its east edge. FP32 results come back, are dealt back to register lane
order, staged, and written back whenever the register file grants a write port. The top level `opb_top` holds four
copies of the hardened partition `opb_part` (one per SIMD, six `fakeram7_64x256` each), the wave-op sequencer, a
128-entry pattern table in two `fakeram7_128x64` loaded over APB, memory BIST at speed, and staggered-clock scan.

<img src="runs/top_final.png" alt="The routed top level (runs/top_pass2.rst): the top strip with the two table macros, and the four partitions crossed by the top's M7 wires" width="110">

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review is [doc/design_review.rst](doc/design_review.rst).

## Status

Figures below are from the runs that each row names, with the commit given in the run table (`runs/index.rst`). The
design is **not signed off**. This is the first pass through layout at both levels, now with both levels routed to
GDS and run whole through the sign-off; its misses are listed in `signoff/pending` with their figures, and they are
the next work. The partition's figures are from its rebuild at `cf42db3` (`runs/part_rebuild.rst`,
`runs/signoff_rebuild.rst`); the top's from its second pass at `bd80088`, on the rebuilt partition's views
(`runs/top_pass2.rst`).

RTL freeze is declared at commit `8b2fe9f`, the last commit that changed `rtl/`. Later RTL changes need a reason from a
report, a review or a failing test. Coverage and mutants are part of CI (`make function-part`, `make function-top`).
One RTL change is asked for by a report: the macros' chip enables toggle in scan shift (`runs/own_checks_dev.rst`).

Closed:
- Specification, interface, design review (two reviews of the plan and one of the partition's floorplan changes),
  reference model.
- Full-size RTL at both levels with `LANE_WINDOW` = 8 (`runs/cell_counts.rst`), frozen as above.
- The self-checking top-level testbench, twelve runs, passing on the RTL at both levels and, in the sign-off's gate
  simulation, on the final netlists of both levels.
- Constraints for all four modes at both levels.
- The partition from RTL to GDS and its views: routed with no violation, an eco stage that repairs hold on the
  extracted wires and reroutes the changed nets, fill, GDS, SPEF, abstract LEF and a Liberty view for each of SS, TT
  and FF, each written in a session of its own (`runs/part_route.rst`). Its whole sign-off run passes routing, DRC,
  LVS, equivalence, the RTL comparison, structure, crossings, gate simulation, coverage and mutants
  (`runs/signoff_rebuild.rst`).
- The top from RTL to GDS: scan chains with one lockup latch, the clock trunk, global routing with an overflow of 4,
  detailed routing with no violation, fill and a GDS in which the partition's cell is drawn as in its own GDS
  (`runs/top_pass2.rst`). Its whole sign-off run passes 24 checks, among them LVS, routing, equivalence, the RTL
  comparison, crossings, gate simulation, power and static IR (1.30% VDD, 1.39% VSS against its 1.9% share).
- The project's own checks, each run after its self-test, on the final netlists of both levels: the scan shift through
  all 36 chains, the four-state reset check and the BIST runs at speed in gate simulation pass
  (`runs/own_checks_final.rst`).

Open:
- The partition's whole sign-off run is SIGNOFF OPEN, with four checks open: setup at SS (-12.5 ps in func and mbist,
  -473 ps in shift from `test_mbist` to the macros), the port registers' clock window (66.4 ps at FF against 47.2),
  slew (0.361 ns against 0.32) and static IR (1.25% against its 0.5% share) (`runs/signoff_rebuild.rst`). A second
  pass on the tree and the channel's grid, kept on the branch `part2` and not in the flow, meets the window on routed
  wires (36.7 ps at FF), lowers the drop to 0.544% VDD and 0.608% VSS and the slew misses to 12 pins, but moves the
  worst setup to `test_mbist` (-105.5 ps at SS after routing) and has no eco, GDS or whole run
  (`runs/part_pass2_route.rst`). Slew repair in the eco was tried and dropped: its new cells, legalized around locked
  neighbours, took setup to -156.2 ps (`runs/part_rebuild.rst`).
- The top's whole sign-off run is SIGNOFF FAIL (`runs/top_pass2.rst`): DRC failed on V6 spacing (35,567 markers) in the
  supply via stacks that feed the top's rows from M7, which the grid makes without a cut pitch; the grid and the top
  after it have to be rebuilt. Open: setup at SS -222.3 ps in func and mbist (the BIST result select across the stack)
  and -779.4 ps in shift (`test_mbist` into partition 3); hold at FF -45.4 ps on 876 endpoints at the partitions'
  inputs, where the flow's FF report showed -1.1 ps, and -141.2 ps in shift on the scan enables; port registers up to
  64.8 ps from the mean against 47.2; slew up to 1.2 ns on the clock muxes' select nets; and `levels`, since the
  partition is open. The top was placed twice this pass: the first build's detailed routing stalled at 563 violations
  and was dropped; moving the partitions' scan ports beside their channels and the handshake gates beside the partition
  pins took global overflow from 89 to 4 and setup after the tree from -77.4 to -32.1 ps.
- Own checks that fail on the final netlists: flat timing (func SS setup -222.3 ps on 3,174 endpoints; func FF hold
  -28.3 ps, of which flat timing takes 34.6 ps from the partition's own slack; shift SS setup -1,123 ps) and targets
  (port skew -86.2 to +88.8 ps at SS and up to +116.9 ps at FF about the mean, against 47.2; its self-test cannot show
  the check failing on its bad input while the design fails the same figure). Static IR at the specification's macro
  power (`ir_levels.py`) misses in the workload case: partition 1.30% VDD and 1.38% VSS against 0.5%, top 2.21% and
  2.33% against 1.9%, 3.51% and 3.71% summed against 2.4%; scan shift is met. (`runs/own_checks_final.rst`)
- Known weaknesses are listed at the end of this file.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | WNS >= 0 in every mode | partition routed, sign-off: -12.5 ps in func and mbist (flow's own extraction +8.1 ps), -473 ps in shift; top routed, sign-off: -222.3 ps in func and mbist (19 endpoints, BIST result select across the stack), output setup -31.7 ps; flat across both levels: -222.3 ps in func (3,174 endpoints), -1,123 ps in shift | `runs/signoff_rebuild.rst`, `runs/part_rebuild.rst` (cf42db3), `runs/top_pass2.rst`, `runs/own_checks_final.rst` (bd80088) |
| hold at SS and FF, 8 ps uncertainty | WNS >= 0 in every mode | partition routed, sign-off: +6.2 ps in every mode; top routed, sign-off: -10.4 ps at SS, -45.4 ps at FF (876 endpoints, inputs into the partitions); flat: -28.3 ps at FF in func, of which 34.6 ps taken from the partition's own hold slack | `runs/signoff_rebuild.rst`, `runs/top_pass2.rst`, `runs/own_checks_final.rst` |
| port budgets | west in 400 / out 380 ps, east 330 / 330 ps, APB 5 ns, scan_en 1.5 ns, test ports 2.5 ns | in the constraints of every mode; the sdc check passes on both levels' routed databases | `runs/signoff_rebuild.rst`, `runs/top_pass2.rst` |
| tile latency, uncontended | at most 10 cycles | 7 cycles | `runs/signoff_routed.rst` (bench run latency) |
| sustained feed rate | 100% | 100% (lowest partition) | `runs/signoff_routed.rst` (bench run workload) |
| sustained result rate | 100% | 100% | `runs/signoff_routed.rst` (bench run workload) |
| SLVT share | at most 32% of cells | 0% at both levels (final databases) | `runs/own_checks_final.rst` |
| starting utilization, partition | 48% | 48.5% (cells, taps and macros over the core) | `make check-floorplan` |
| partition edge ratio | west and east 1.4 times the others | 1.401 (core 137.2 x 192.2 um) | `make check-floorplan` |
| channels between partitions | at most 10 um | 4.32 um (final database) | `runs/own_checks_final.rst` |
| skew at port registers | 5% of the period (47.2 ps) about the mean | partition sign-off: 66.4 ps at FF; top sign-off: 64.8 ps (reset synchronizers); flat across both levels: -86.2 to +88.8 ps at SS, -68.7 to +116.9 ps at FF | `runs/signoff_rebuild.rst`, `runs/top_pass2.rst`, `runs/own_checks_final.rst` |
| insertion delay | recorded | partition alone 304.9 ps mean at SS (macros 251.3); top's own registers 598.6 ps, partitions' registers in the top 596.3 to 660.2 ps mean at SS | `runs/own_checks_final.rst` |
| static IR, workload | 3% at 1.25 x power: 1.9% top, 0.5% partition at 1 x | partition routed, sign-off: 1.25% VDD, 1.34% VSS at 33.7 mW (second pass on the branch part2, routed, not finished: 0.544% and 0.608%); top routed, sign-off, at the bump map: 1.30% VDD, 1.39% VSS; both levels at the specification's macro power, final databases: partition 1.30% VDD, 1.38% VSS at 57.4 mW, top 2.21% VDD, 2.33% VSS at 240.9 mW | `runs/signoff_rebuild.rst`, `runs/part_pass2_route.rst`, `runs/top_pass2.rst`, `runs/own_checks_final.rst` |
| static IR, scan shift with random fill | as above | final databases: partition 0.20% VDD and VSS at 39.0 mW (macros counted active), top 1.50% VDD, 1.58% VSS at 163.7 mW; summed 1.71% and 1.78% | `runs/own_checks_final.rst` |
| scan chains | 8 balanced per partition, 4 in the top | partition 8 chains of 591 to 592 flops; top 4 chains of 1,463, 319, 327 and 326 flops with one lockup latch; shift simulation passes through all 36 chains on the final netlists | `runs/own_checks_final.rst`, `runs/top_pass2.rst` |
| cells | partition about 26,000 (limit 52,000), top's own about 14,000 (limit 28,000) | partition 22,894 at synthesis, 4,175.8 um2 of cells routed; top's own 6,271 at synthesis | `runs/signoff_routed.rst`, `runs/signoff_first.rst` |
| macros | 26 | 26: six `fakeram7_64x256` in each partition, two `fakeram7_128x64` in the top | |
| bench, coverage, mutants | pass | pass at both levels; gate simulation passes on both levels' final netlists, BIST at speed included | `runs/signoff_rebuild.rst`, `runs/top_pass2.rst`, `runs/own_checks_final.rst` |
| DRC, LVS, routing | clean | partition: 0 routing violations, DRC and LVS pass; top: 0 routing violations, LVS passes, DRC fails on V6 spacing (35,567 markers in the supply via stacks) | `runs/signoff_rebuild.rst`, `runs/top_pass2.rst` |
| whole sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (23 passed, 4 open) at cf42db3; top SIGNOFF FAIL (24 passed; failed: drc; open: slack, clocks, electrical, levels) at bd80088 | `runs/signoff_rebuild.rst`, `runs/top_pass2.rst` |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as
signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3, GNU
make, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7` (read where it lies, never
copied).

## Use

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks at both levels, the reference model's tests, the
four-state reset check, the flow through placement of `opb_part` with the floorplan check, and `signoff run --early`
on the partition's placed database and the top's synthesized netlist.

The sign-off, which takes hours and runs outside CI:

    make -k signoff

It builds the partition from RTL to GDS and its views (`make views-part`), then the top to GDS (`make finish-top`),
runs `signoff run` whole on each level (`build/signoff/opb_part`, `build/signoff/opb_top`, figures recorded in
`runs/signoff.csv`), and then the project's own checks on the final netlists, each after its self-test:
`scan-shift-final`, `four-state-final`, `bist-gatesim`, `flat-timing`, `targets` and `ir-levels` (`signoff.mk`).
With `-k` every check runs even after one has failed.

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

- Three mutants survive the bench, and no test that keeps to the specification can catch them: a one-cycle later
  write-back after a refused grant (the specification sets no write-back timing after a refused grant, only the rate),
  the `test_mbist` term of `mc_feed_valid` (mbist is entered only under reset, which empties the feed), and the reset
  value of the fill side's tile counter (loaded before it is read).
- The clock muxes are combinational `AO22` cells, so `test_mode` may change only with the clocks stopped as the Modes
  section of the interface states. RTL simulation cannot show that the muxes make no glitch.
- The APB side's synchronizers of the acknowledge and run flag are cleared asynchronously by the core reset, so the
  acknowledge can fall close to a `clk_apb` edge while an access waits. The sign-off does not judge reset-domain
  crossings; the bench's reset runs pass.
- The partition is 12% below the planned 26,000 cells at the chosen lane window (22,894 at synthesis with the enable
  muxes of the ungated registers), because the plan's estimate was high; it was neither padded nor cut.
- In shift mode `test_mbist` is bounded to 0.9 ns from the top's pin, with 1 ns of the partition's own share given to
  its select tree to the BIST muxes inside a partition.
- The partition macros' chip enables toggle during scan shift, because random fill reaches the registers that drive
  them; the shift IR case therefore counts them active at 6 mW, not idle at 0.2 mW (`runs/own_checks_dev.rst`).
- The top's chain 0 holds all 1,463 flops of register group 0, against about 320 in the other chains, because a chain
  may cross only forward from its own group; seven APB crossing flops with asynchronous set or reset stay out of the
  chains, since the kit has no scan flop with one.
- The flow times the functional constraints only. Shift mode's 1 ns from `test_mbist` to the macros' write data
  through the BIST muxes is met by no stage, and misses by 473 ps at SS on the routed partition.
- The bench's `shift` run changes `test_mode` while the clocks run, which the Modes section of the interface does not
  allow. While `test_mbist` is high through a scan unload, the handshake outputs follow the scanned registers until
  the first `clk_core` edge after `test_mode` falls; the interface says they are low whenever `test_mbist` is high.
  Neither case is simulated.
- The eco stage's detailed routing passes over the whole partition however few nets changed (41 minutes for 554 nets).
- The top's route stage leaves what global routing overflow remains to detailed routing, and has no eco stage: it
  stops if detailed routing leaves a violation (this pass's second build reached none after 29 iterations, its first
  stalled at 563). The first lines that open a session are repeated in the partition's route, eco and finish stages;
  folding them would change those stages' inputs and rerun them.
- The top's handshake inputs into the partitions have no timing window: with the gate beside the partition's pin,
  `mc3_feed_ready` missed setup and hold by 10.4 ps each after the top's clock tree, since the partition's view and
  the top's input budgets leave the top's gate and wires almost nothing (`runs/top_pass2.rst`).
- The top's flow times hold at FF in a session with both corners loaded; the sign-off, one corner a session, put the
  input reference at FF 24 ps earlier than the clock tree stage's report and found 876 hold misses at the
  partitions' inputs where the flow's final report showed 9. Not yet confirmed by a flow run with FF alone.
- The top's route stage does not lift the case analysis of the test pins for its repair, as placement does, and the
  clock muxes' select nets reach 1.2 ns of slew on the final wires (likely cause, not tested).
- The top's scan stage stitches by location, so which APB register ends chains 2 and 3 follows the placement; the
  crossing entry for those ends names the register families seen so far.
- The eco legalizes its new cells around locked neighbours, so a larger repair moves them far from their nets
  (`runs/part_rebuild.rst`).
- While the feed is stalled the bank macro is read again in every cycle, and the staging macros repeat dropped reads
  while grants are withheld; both cost macro power, not function.
- The partition's clock tree stage takes 13 to 19 minutes, mostly on one thread, and its first detailed routing
  iteration takes 18 minutes at eight threads.
