source $::env(FLOW_ROOT)/flow/common/kit.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/top/common.tcl

open_top_corners
set ::clock_tree_built 1
read_top_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]
set_max_transition $::env(PLACE_MAX_SLEW_PS) [current_design]
set reports $::env(STAGE_DIR)

# layers: the partitions block M1 to M6, so the top crosses them on M7 alone
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route, which stops on overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
top_summary "route: global route before repair"

# repair on the routed wires, the moved and new cells routed again each time
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_buffer_removal -setup_margin $::env(CTS_SETUP_MARGIN_PS)

# hold at the partitions' inputs only with CTS_PARTITION_HOLD, as at the clock tree
if { !$::env(CTS_PARTITION_HOLD) } {
  set partition_inputs [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]
  foreach corner $::env(CTS_CORNERS) {
    report_checks -path_delay min -scenes $corner -to $partition_inputs -group_path_count 10 -format end \
      > $reports/hold_partition_inputs_$corner.rpt
  }
  top_summary "route: partition inputs included"
  set_false_path -hold -to $partition_inputs
  puts "route: hold at the partitions' inputs left out from here on"
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
check_placement -verbose
check_macros
global_connect
check_supplies {VDD VSS}
estimate_parasitics -global_routing
top_summary "route: global route after repair"

# ASAP7's technology LEF gives no antenna rules and the kit has no diode, so the check stands alone
check_antennas -report_file $reports/antenna_global.rpt

# the globally routed and repaired database, from which detailed routing can be tried again
write_db [file rootname $::env(STAGE_OUTPUT)].global.odb

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -output_maze $reports/maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if { [check_antennas -report_file $reports/antenna.rpt] > 0 } {
  error "antenna violations, see $reports/antenna.rpt"
}
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after detailed route"
if { $violations > 0 } {
  write_db [file rootname $::env(STAGE_OUTPUT)].violations.odb
  error "detailed route ends with $violations violations, see $reports/route_drc.rpt"
}

# timing on the global route's parasitics; the final stage extracts the routed wires
report_corners $reports 10
top_summary route

write_db $::env(STAGE_OUTPUT)
