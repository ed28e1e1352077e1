# kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LIB_CORNER = SS
export VT_LIST = RVT LVT
export MACROS = fakeram7_64x256
# Every stage runs at this thread count, since a run repeats exactly only at a fixed count; twelve of the
# machine's fifteen cores leave room for the checks beside it.
export THREADS = 12

# clock
export CLOCK_PERIOD_PS = 943

# synthesis
export SYNTH_FLOP = DFFHQNx1
export SYNTH_CLOCK_GATE = ICGx1
export SYNTH_CLOCK_GATE_MIN_BITS = 8
export SYNTH_UNGATED_FROM =
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQx4* DFFLQNx2* DFFLQNx3*
export SYNTH_ABC_DRIVER = BUFx2
export SYNTH_ABC_LOAD_FF = 3.9
export SYNTH_LANE_WINDOW =

# The eco at both levels, after its passes: hold at FF in each mode, one corner and one mode a session as the sign-off
# times it (the top with its partition's view at FF). Endpoints under the margin get delay buffers on their own pin, one
# for each step of the shortfall, where setup at SS pays the cost of each; the rounds end when none is left under it.
export ECO_FAST_HOLD_MODES = func mbist shift capture
export ECO_FAST_HOLD_ROUNDS = 2
export ECO_FAST_HOLD_MARGIN_PS = 5
export ECO_FAST_HOLD_STEP_PS = 8
export ECO_FAST_HOLD_SETUP_COST_PS = 30
export ECO_FAST_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# a buffer that drives a pin over the slew limit after the passes, where a level repairs slew, becomes this one
export ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_L
# registers whose far-sink buffer takes its input ahead of their leaf driver (flow/common/macro_clock.tcl)
export ECO_FAR_PARENT_SINKS =
