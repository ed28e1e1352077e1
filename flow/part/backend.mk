# scan chains
export SCAN_FLOP_PATTERN = SDFH*
export SCAN_CHAINS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# clock tree
export CTS_CORNERS = SS FF
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_LEAF_BUFFER = BUFx4f_ASAP7_75t_L
export CTS_BUFFER_DISTANCE_UM = 40
export CTS_WIRE_LAYER = M5
export CTS_MACRO_CLOCK_PIN = clk
# Leaf clusters at most 30 um across. At the stock 50 um the clock gates' leaves spanned up to 62 um (half perimeter)
# on the first closure build, and one of them reached 106.6 ps of slew at TT against 60 ps at the sign-off.
export CTS_CLUSTER_DIAMETER_UM = 30
# Each macro is clocked the lead ahead of the earliest register that drives it at the fast corner, and a macro that
# lands further than the tolerance from that target stops the stage.
export CTS_MACRO_LEAD_PS = 15
export CTS_MACRO_TOLERANCE_PS = 50
export CTS_MACRO_BUFFER = BUFx4f_ASAP7_75t_L
export CTS_SETUP_MARGIN_PS = 10
# The repair session loads both corners, where fast-corner hold read about 9 ps better than in a session of the fast
# corner alone, as the sign-off times it (runs/closure_constraints.rst), so the margin covers that as well.
export CTS_HOLD_MARGIN_PS = 20
export CTS_SLEW_MARGIN_PCT = 20
# The port registers' window is the specification's 47.2 ps less about 7 ps for the spread of the four partitions'
# clock pins at the top.
export CTS_PORT_WINDOW_PS = 40

# routing
export ROUTE_LAYERS = M2-M6
export ROUTE_CLOCK_LAYERS = M4-M6
# Every horizontal net across a macro column has only M6, since the macros block M4; with a quarter of M6 held back
# the global router sent such nets round the column ends, hundreds of microns out of their way, so M6 keeps all its
# tracks.
export ROUTE_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0
export ROUTE_ITERATIONS = 64

# repair on the extracted wires and reroute of the router's last violations
export ECO_SETUP_MARGIN_PS = 10
# The eco's session loads both corners, where fast-corner hold reads about 8 ps better than at the sign-off (-8.1
# against -16.3 ps on the rebuilt closure partition), so the margin covers that and little more: at 20 ps it inserted
# 259 hold buffers, mostly on the scan inputs at the west edge.
export ECO_HOLD_MARGIN_PS = 12
# After a pass the eco read FF hold +8.2 ps where the sign-off read -5.2 ps on 3 input ports. A further pass for that
# (an offset of 10 ps) met hold on a copy but lost 28.7 ps of setup at SS on the nets that it created, so the offset is
# 0 and the fast-corner check below takes those endpoints.
export ECO_HOLD_OFFSET_PS = 0
export ECO_ROUTE_ROUNDS = 3
# detailed routes of a round tried again after the router stops on a pin without access point (DRT-1231)
export ECO_ACCESS_RETRIES = 2
# 1: a buffer halfway along each wire whose load is over the slew limit on the extracted wires, in the first pass
export ECO_SLEW_SPLIT = 0
# buffers in series on slow paths are removed where the hold at their output keeps this much (0: none)
export ECO_UNCHAIN_HOLD_PS = 50
# the tree mended on the routed wires, with the port registers' window of the tree (0 leaves the tree as it is)
export ECO_PORT_WINDOW_PS = 40
# 0: the partition's capped clusters met the clock slew limit (52.5 ps at TT), so its leaves are left as they are
export ECO_LEAF_REACH_UM = 0
export ECO_CLOCK_LEAF_BUFFER = BUFx4f_ASAP7_75t_L
export ECO_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
# Cells within 10 um of a new or resized one are free for legalization and the rest locked. With every unchanged cell
# locked, three wire buffers of the slew repair found no room beside the macro columns (DPL-0036), and at 5 um a flop
# among 259 new hold buffers did; with every cell free, legalization moved cells on 4,792 nets, whose incremental
# global route had not ended after 35 minutes.
export ECO_FREE_RADIUS_UM = 10
# a second pass repairs what the first left on the nets that it created, which had no wires while it timed them
export ECO_TIMING_PASSES = 2
# 5%: at 20% the first pass's slew repair put 64 buffers on 50 nets that the routed wires had left under the limit,
# legalization then left two registers at the east edge without room and moved the cells around them, and their
# rerouted nets cost 70 ps of setup at SS in mbist (runs/closure_part_eco_retry.rst); the fast-corner check repairs
# what the reroute leaves over the limit
export ECO_SLEW_MARGIN_PCT = 5
export ECO_SETUP_BUFFERING = 1
# Gate cloning off: on the rebuilt partition two clones on the grant path (simd_wb_grant to simd_wb_data) took setup
# from -2.2 ps to +10.0 ps in the session's estimate and to -63.5 ps once their nets were routed, each clone with about
# 120 ps of delay behind 60 to 90 um of new wire.
export ECO_SETUP_CLONING = 0

# final layout
export FINAL_FILL_CELLS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10

# views for the top, one session for each corner
export VIEW_CORNERS = SS TT FF
export VIEW_SUPPLY_LAYER = M6
export VIEW_CLOCK_PORT = clk

.PHONY: scan-part cts-part route-part eco-part finish-part views-part

# after place-part, so that targets run side by side (make -j) never run the placement twice at once
scan-part: place-part
	$(FLOW) part scan $(FLOW_ARGS)

cts-part:
	$(FLOW) part cts $(FLOW_ARGS)

route-part:
	$(FLOW) part route $(FLOW_ARGS)

eco-part:
	$(FLOW) part eco $(FLOW_ARGS)

finish-part:
	$(FLOW) part finish $(FLOW_ARGS)

views-part:
	$(FLOW) part views $(FLOW_ARGS)

# hold margin at the data inputs in the flow's constraints only (sdc/opb_part/functional_ports.tcl): the top's routed
# closure build missed hold at FF by up to 24.8 ps on 2,071 of these pins, and its strips have no room for the buffers
export SDC_INPUT_HOLD_MARGIN_PS = 30
# the hold repair at the tree may add buffers up to this share of the instances (the resizer's default is 20%): with
# the data inputs' margin it stopped at 6,121 buffers (RSZ-0060)
export CTS_HOLD_MAX_BUFFER_PCT = 60
