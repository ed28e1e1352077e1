# design
export DESIGN = opb_top
# The top runs after the partition's flow, beside the partition's sign-off at three jobs; results repeat only at a fixed
# count, and the placement of runs/closure_scan_exit.rst was judged at twelve.
export THREADS = 12
export SDC = sdc/opb_top/func.sdc
# the forwarded scan phase passes a gate that test_mode closes in the functional constraints
export SDC_STOPPED_CLOCKS = clk_shift0_out
export MACROS = fakeram7_128x64 fakeram7_64x256

# synthesis
export SYNTH_FILES = rtl/common/opb_pkg.sv rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv
export SYNTH_BLACKBOXES = opb_part

# partition views
# the scan stage's checkpoint, whose chains give the scan ports their timing arcs
export VIEWS_PART_CHECKPOINT = build/part/scan/opb_part.odb
export VIEWS_PART_SDC = sdc/opb_part/func.sdc
export VIEWS_SUPPLY_PIECE_UM = 5.4
export VIEWS_PART_CLOCK = clk
export VIEWS_TREE_ROOT_LOADS = 16
export VIEWS_CORNERS = SS FF
# The views that the top reads, a LEF and one timing model a corner, are the routed partition's. A build ahead of the
# partition's routing gives PARTITION_VIEWS=BUILD/views, and its views stage writes them from VIEWS_PART_CHECKPOINT.
export PARTITION_VIEWS = build/part/views
export PART_LEF = $(PARTITION_VIEWS)/opb_part.lef
export PART_LIB = $(PARTITION_VIEWS)/opb_part_$(LIB_CORNER).lib

# floorplan
# the outline's goal: partitions of 140.2 x 195.5 um, 10 um channels, a 40 um top strip and 7.8 um of side strips
export FLOORPLAN_DIE_WIDTH_UM = 147.96
export FLOORPLAN_DIE_HEIGHT_UM = 851.85
export FLOORPLAN_PART_MASTER = opb_part
export FLOORPLAN_TABLE_MASTER = fakeram7_128x64
export FLOORPLAN_SIDE_STRIP_UM = 4
export FLOORPLAN_CHANNEL_UM = 10
export FLOORPLAN_MIN_CHANNEL_UM = 4
export FLOORPLAN_TRACK_LAYERS = M4 M6
export FLOORPLAN_TOP_STRIP_UM = 40
export FLOORPLAN_TABLE_GAP_UM = 24
export FLOORPLAN_SPINE_BAND_UM = 10
export FLOORPLAN_RESET_SYNC_PREFIX = u_clocking.g_reset_sync_part
export FLOORPLAN_RESET_SYNC_PIN = seq_run
export FLOORPLAN_MACRO_HALO_UM = 1
export FLOORPLAN_TAP_DISTANCE_UM = 25
export FLOORPLAN_NORTH_PIN_LAYER = M5
export FLOORPLAN_PIN_CORNER_UM = 2

# power grid
export PDN_M7_WIDTH_UM = 0.544
export PDN_M7_SPACING_UM = 0.4
export PDN_M7_PITCH_UM = 10.8
# M8 and M9 carry only power: straps of the deck's widest, 2 um, at an eighth of the bump pitch, 1.125 um apart where
# straps over 1 um wide need 1 um
export PDN_M8_WIDTH_UM = 2
export PDN_M8_PITCH_UM = 6.25
export PDN_M9_WIDTH_UM = 2
export PDN_M9_PITCH_UM = 6.25
export PDN_M6_M7_CUT_PITCH_UM = 0.078
export PDN_M8_M9_CUT_PITCH_UM = 0.114
export PDN_MACRO_M5_WIDTH_UM = 0.12
export PDN_MACRO_M5_PITCH_UM = 2.7
export PDN_MACRO_M6_WIDTH_UM = 0.288
export PDN_MACRO_M6_PITCH_UM = 5.4

# placement
export PLACE_DENSITY = 0.60
# the blockage under each M7 strap pair between the table macros reaches this far beyond the pair (flow/top/place.tcl)
export PLACE_GAP_STRAP_MARGIN_UM = 0.2
export PLACE_TIMING_DRIVEN = 0
# At 12 threads the first global placement bounced from 14 to 19% overflow and went back to a snapshot at 20%; at 7 it
# reached 10% one iteration later. It now stops at 15%, which the legalization takes up.
export PLACE_OVERFLOW = 0.15
export PLACE_WIRE_LAYERS = M2 M4 M6 M7
export PLACE_MAX_SLEW_PS = 320
export PLACE_TIE_CELLS = TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
export PLACE_TEST_PORTS = test_mode test_mbist scan_en
# a wire between neighbouring channels runs 199 um over a partition, where no repeater can stand, and the resizer's
# own repeater spacing on these layers is 238 um
export PLACE_MAX_WIRE_UM = 240
export PLACE_SETUP_MARGIN_PS = 0
# The second global placement, around the registers held in their channels, is the conjugate-gradient initial
# placement alone, which puts the logic at the wire length's minimum for the registers' places and leaves the spreading
# to the legalization. Its density-driven iterations were unstable there, since the held registers fill the channels'
# bins: for the RTL of C-49 and C-50, in four runs at 12 threads, they flung cells across the die (wire length up ten
# times) and stalled at 20% overflow, and the design repair found 3,816 and 3,919 long wires in the two that reached
# it (25,397 repeaters in one, whose legalization then failed, DPL-0036); two runs at 7 threads converged. Without them
# the repair took 998 repeaters and setup was met after the timing repair (scratch run at 6 threads).
export PLACE_SECOND_NESTEROV = 0

# bumps and static drop
export IR_BUMP_PITCH_UM = 50
export IR_PAD_UM = 16
export IR_SUPPLY_V = 0.7
export IR_M8_M9_RESISTANCE = 0.01
export IR_PART_MW = 60
export IR_TOP_MW = 16
export IR_TABLE_MW = 3
# the partition's M5 strap pitch, at which its cells draw their current from its M6 supply pins
export IR_SUPPLY_PIECE_UM = 5.4
export IR_LIMIT_PCT = 1.4
export IR_SOURCES = build/top/bumps/opb_top.sources.csv
export IR_PICTURE_HEIGHT_UM = 160

# scan chains
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 32
export SCAN_FLOP = SDFHx1
export SCAN_GROUP_MUXES = u_clocking.u_clock_mux_group0.u_mux u_clocking.u_clock_mux_group1.u_mux u_clocking.u_clock_mux_group2.u_mux u_clocking.u_clock_mux_group3.u_mux
export SCAN_APB_MUX = u_clocking.u_clock_mux_apb.u_mux
export SCAN_APB_GROUP = 3
export SCAN_SYNC_FIRST_STAGES = *sync*stage1_q*
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_BAND_UM = 4

# clock tree: setup at the first corner, hold at each
export CTS_CORNERS = SS FF
export CTS_CORE_CLOCK = clk_core
export CTS_BUFFERED_CLOCKS = clk_apb clk_scan
export CTS_PART_MUX = u_clocking.u_clock_mux_part@.u_mux
export CTS_PART_CLOCK_PIN = clk
export CTS_PHASE_CELL = u_clocking.u_phase@
export CTS_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_TRUNK_OFFSET_SITES = 4
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFER_DISTANCE_UM = 40
# Leaf clusters at most 30 um across, as in the partition. At the stock size one leaf took 36 spine registers along a
# channel row 124 um long, and its far end had 76.1 ps of clock slew at TT against the sign-off's 60 ps.
export CTS_CLUSTER_DIAMETER_UM = 30
export CTS_WIRE_LAYERS = M6 M7
export CTS_MACRO_CLOCK_PIN = clk
export CTS_MACRO_LEAD_PS = 40
# a BUFx4f left 75 ps of slew at the table macro's clock pin at the typical corner, over the sign-off's 60
export CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_L
# and a BUFx8 with 62 um of wire to the pin still gave 94 ps at SS; a buffer beside the pin drives it
export CTS_MACRO_PIN_BUFFER = BUFx4f_ASAP7_75t_L
# delay buffers of the Vt of the partition's own tree
export CTS_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CTS_BALANCE_STEP_PS = 20
export CTS_BALANCE_MAX_BUFFERS = 40
export CTS_SETUP_MARGIN_PS = 10
# A margin of 25 ps here, to take up the 15 ps by which hold at FF fell on global route wires, ran into the resizer's
# buffer limit (RSZ-0060 at 5,531 hold buffers) on a development build.
export CTS_HOLD_MARGIN_PS = 10
# inputs into partition pins with less setup slack at SS than this keep their nets in the hold repair where hold is met
export CTS_HOLD_SETUP_GUARD_PS = 40
# hold at the partitions' inputs is repaired; a build on unrouted partition views gives 0 and only reports it
export CTS_PARTITION_HOLD = 1
# modes whose hold is repaired, each at each corner in a session of its own
export CTS_HOLD_MODES = func mbist shift capture

# routing: the partitions block M1 to M6, so only M7 crosses them and keeps all its tracks. The side strips take
# each link port's wire to its partition pin on the pin's own M4 or M6 track, so those layers keep all theirs too, and
# the strips' vertical wires need all of M2, M3 and M5. The global router's range ends on ROUTE_EMPTY_LAYER, which has
# no capacity, so that M7 stays open over the partitions.
export ROUTE_LAYERS = M2-M7
export ROUTE_EMPTY_LAYER = M8
export ROUTE_CLOCK_LAYERS = M4-M7
export ROUTE_ADJUSTMENTS = M2 0 M3 0 M4 0 M5 0 M6 0 M7 0
export ROUTE_GLOBAL_ITERATIONS = 10
export ROUTE_ITERATIONS = 64
# On global route wires the partitions' clock pins came 6 ps later and group 0's registers 9 ps earlier than on the
# tree's estimate, and at a 10 ps margin 2,969 endpoints came under it, whose repair on global route parasitics had not
# ended after a quarter of an hour; the sign-off's own 8 ps hold uncertainty stays in the constraints.
export ROUTE_HOLD_MARGIN_PS = 5
export ROUTE_TEST_PORTS = $(PLACE_TEST_PORTS)
# slew margin of the design repair on the global route's wires (flow/top/route.tcl)
export ROUTE_SLEW_MARGIN_PCT = 10
# violations of detailed routing that the route stage leaves to the eco's reroute rounds (flow/top/route.tcl)
export ROUTE_ECO_VIOLATIONS = 10

# repair on the extracted wires and reroute of the changed nets, at the route stage's hold margin
export ECO_SETUP_MARGIN_PS = 5
# modes besides func whose setup the eco repairs, each in a session of its own at the slow corner
export ECO_SETUP_MODES = mbist
export ECO_HOLD_MARGIN_PS = 5
export ECO_HOLD_OFFSET_PS = 0
export ECO_ROUTE_ROUNDS = 3
# detailed routes of a round tried again after the router stops on a pin without access point (DRT-1231)
export ECO_ACCESS_RETRIES = 2
# moves of cells with a signal pin without access point before each reroute, one place at a time
export ECO_ACCESS_MOVES = 3
export ECO_ACCESS_SCRIPT = flow/common/pin_access.tcl
# cells that move one to six rows before the first reroute, named as the database holds them: the router stopped on
# this flop's SE pin in four top ecos although the pin access check found its access point (C-42, flow/top/eco.tcl)
export ECO_MOVE_CELLS = part_bist_program\[94\]$_DFF_P_
# cells within this distance of a violation that a reroute left move before the next round (flow/top/eco.tcl)
export ECO_VIOLATION_REACH_UM = 0.3
# 1: a buffer halfway along each wire whose load is over the slew limit on the extracted wires, in the first pass
export ECO_SLEW_SPLIT = 1
# no removal of buffer chains: setup repair at the top sizes and swaps cells only
export ECO_UNCHAIN_HOLD_PS = 0
# the tree mended on the routed wires, with the port registers' window of the tree (0 leaves the tree as it is)
export ECO_PORT_WINDOW_PS = 0
# registers further than this from their clock net's driver get a buffer of their own, by groups the tree's cluster
# diameter across: the tree left spine registers 83 to 92 um from their leaf's driver at 75 ps of clock slew at TT
export ECO_LEAF_REACH_UM = 40
export ECO_CLOCK_LEAF_BUFFER = BUFx4f_ASAP7_75t_L
# The partitions' reset synchronizers are port registers in the west strip, 94 um from their leaf's driver; their far
# buffer behind the leaf clocked partition 1's 48.5 ps after the mean at SS (limit 47.2 ps, both eco builds of the
# margin partition), so it takes its input from the net ahead of the leaf driver, 18.8 ps earlier there on the
# routed top's placement estimates (doc/design_review.rst, C-37).
export ECO_FAR_PARENT_SINKS = u_clocking.g_reset_sync_part*
export ECO_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export ECO_FREE_RADIUS_UM = 5
# 1: the groups of registers are levelled with their partitions again on the routed wires (flow/top/eco.tcl)
export ECO_LEVEL_GROUPS = 1
export ECO_LEVEL_MIN_PS = 20
# the faster master that a late partition's clock mux takes before the others are delayed to it (flow/top/eco.tcl)
export ECO_PART_MUX_FAST_CELL = AO22x2_ASAP7_75t_L
# 1: the partition clock pins are levelled again on the wires of the first reroute (flow/top/eco.tcl)
export ECO_RELEVEL_PINS = 1
# output ports in the test modes at the fast corner, whose flat reference comes later than on the views (flow/top/eco.tcl)
export ECO_PORT_HOLD_MODES = shift capture
export ECO_PORT_HOLD_MARGIN_PS = 20
# the buffer of each input port that placement left without one
export ECO_PORT_BUFFER = BUFx4f_ASAP7_75t_R
# One pass, then three rounds of the fast-corner hold check: the session's hold at FF, with both corners loaded, read
# -15.6 ps where the sign-off's one-corner timing read -34.4 ps, so the fast-corner check does most of the hold
# repair. Its later rounds split the wires that the previous round's reroute left over the slew limit: the top of C-47
# had three spine result inputs at 346 to 417 ps against 320 ps after one round, and one after two (396.5 ps, a
# 198 um result wire at 6.3 kohm against 3.4 kohm for its neighbours, rerouted in the second round).
export ECO_TIMING_PASSES = 1
export ECO_FAST_HOLD_ROUNDS = 3
# The fast-corner hold check's delay buffer, its hold per buffer at FF and its setup cost at SS, as measured at the
# partitions' inputs on the routed top of runs/closure_top_relayout.rst (one-corner sessions on its extracted wires):
# BUFx2_ASAP7_75t_L gave 9.2 ps at FF for 17.3 to 19.2 ps at SS, and BUFx2_ASAP7_75t_R 10.8 to 11.4 ps for 22.5 to
# 26.0 ps. With the low-Vt partition muxes those inputs missed hold by 4.6 ps with 26 ps of setup, which one low-Vt
# buffer pays (+4.6 ps of hold, +9.9 ps of setup there) and the 30 ps that the shared setting assumes did not.
export ECO_FAST_HOLD_BUFFER = BUFx2_ASAP7_75t_L
export ECO_FAST_HOLD_STEP_PS = 9
export ECO_FAST_HOLD_SETUP_COST_PS = 19
# sizing only, with no slew repair: buffering stopped with RSZ-0074 on a net whose guides reached one of its pins
export ECO_SLEW_MARGIN_PCT = 0
export ECO_SETUP_BUFFERING = 0
# gate clones are timed without wires in the eco session (EST-0027), as in the partition
export ECO_SETUP_CLONING = 0

# final layout
export FINISH_FILL_CELLS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FINISH_PART_GDS = build/part/finish/opb_part.gds
# the GDS merge, which keeps the partition's cells as drawn in its own GDS
export FINISH_MERGE = flow/top/merge_gds.py
export FINISH_GDS_ALLOW_EMPTY = fakeram.*
