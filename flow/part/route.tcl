source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks common/corners part/stage

open_routed_part
kit_estimates
set reports $::env(STAGE_DIR)

# layers: the partition ends at M6, which the top crosses only on its grid
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route, which stops on overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair with the routed wires, setup first, then hold at both corners; the moved cells are routed again each time
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/setup_before_repair.rpt
puts [format "route: at global route before repair, setup %.1f ps, hold %.1f ps" \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::worst_slack_cmd min] }]]
# slew with the tree's margin: at the first closure build's sign-off 19 pins were over the limit after routing, where
# the placed estimates had none
repair_design -slew_margin $::env(CTS_SLEW_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# ASAP7's technology LEF gives no antenna rules and the kit has no diode, so the check stands alone
check_antennas -report_file $reports/antenna_global.rpt

# the globally routed and repaired database, from which detailed routing can be tried again
write_db [file rootname $::env(STAGE_OUTPUT)].global.odb

# detailed route
# a report after every iteration shows where a slow run is stuck
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -output_maze $reports/maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if { [check_antennas -report_file $reports/antenna.rpt] > 0 } {
  error "antenna violations, see $reports/antenna.rpt"
}
# the eco stage reroutes the nets of any violations left here
puts "route: [drt::detailed_route_num_drvs] violations after detailed route"

# timing on the global route's parasitics; the final stage extracts the routed wires
report_corner_slacks route $reports 5
report_modes route {func mbist shift capture} extracted

write_db $::env(STAGE_OUTPUT)
