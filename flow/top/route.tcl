source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks top/common

# the constraints are read once the global route gives the wires (read_constraints_on_estimates)
open_top_corners
kit_estimates
set reports $::env(STAGE_DIR)
set residents [strip_cells]

# Layers: the partitions block M1 to M6, so the top crosses them on M7 alone. The global router closes the top layer
# of its range wherever a block covers the layer below, which took M7 away over the partitions and left the side
# strips as the only way along the stack. The range therefore reaches one layer higher, and that layer gets no
# capacity; detailed routing stops at M7.
set top_layer [lindex [split $::env(ROUTE_LAYERS) -] 1]
set clock_bottom [lindex [split $::env(ROUTE_CLOCK_LAYERS) -] 0]
set empty_layer $::env(ROUTE_EMPTY_LAYER)
set_routing_layers -signal [lindex [split $::env(ROUTE_LAYERS) -] 0]-$empty_layer -clock $clock_bottom-$empty_layer
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment $empty_layer 1.0

# Overflow from the final congestion table that a global route prints, which it prints whether or not any remains
# (the congestion report file is written only when some does). A route whose table is missing stops the stage.
proc routed { label args } {
  tee -variable text [list global_route {*}$args -verbose]
  set totals [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $text]
  if { [llength $totals] == 0 } {
    error "$label: no congestion table in the global router's output"
  }
  set ::overflow [lindex $totals end]
  puts "route: $label, overflow $::overflow"
}

# Global route. What overflow remains is reported, and the incremental routes after each repair report theirs; detailed
# routing starts only when the last leaves none.
routed "global route" -allow_congestion -congestion_iterations $::env(ROUTE_GLOBAL_ITERATIONS) \
  -congestion_report_file $reports/congestion_global.rpt
read_constraints_on_estimates read_top_constraints {estimate_parasitics -global_routing}
set_max_transition $::env(PLACE_MAX_SLEW_PS) [current_design]
top_summary "route: global route before repair"

# Repair on the routed wires, the moved and new cells routed again each time. The test pins' case analysis is lifted
# for the design repair, as in placement, since the resizer leaves a constant net alone, and the clock muxes' select
# nets among them had slew up to 1.2 ns after routing. The slew margin covers what extraction adds to the global
# route's estimate on the wires between channels that run some 200 um down a side strip on M5: a scratch top routed
# without it read 79 pins over the limit after detailed routing (up to 343 ps against 320 ps), whose halfway buffers
# the eco then placed among routed wires, and one of them at partition 0's north-west corner kept shorts through all
# three reroute rounds (runs/closure_top_eco_split.rst).
set test_ports [get_ports $::env(ROUTE_TEST_PORTS)]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT)
set_case_analysis 0 $test_ports
global_route -start_incremental
clear_strips $residents
detailed_placement
routed "after design repair" -end_incremental -allow_congestion -congestion_iterations $::env(ROUTE_GLOBAL_ITERATIONS) \
  -congestion_report_file $reports/congestion_design.rpt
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
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS)
global_route -start_incremental
puts "route: [clear_strips $residents] cells moved out of the side strips"
detailed_placement
routed "after timing repair" -end_incremental -allow_congestion -congestion_iterations $::env(ROUTE_GLOBAL_ITERATIONS) \
  -congestion_report_file $reports/congestion_timing.rpt
check_placed
estimate_parasitics -global_routing
top_summary "route: global route after repair"

# ASAP7's technology LEF gives no antenna rules and the kit has no diode, so the check stands alone
check_antennas -report_file $reports/antenna_global.rpt

# the globally routed and repaired database, from which detailed routing can be tried again
write_db [file rootname $::env(STAGE_OUTPUT)].global.odb
if { $overflow > 0 } {
  # the incremental routes after the repairs write no congestion report, so the first global route's is named
  error "global route ends with an overflow of $overflow, see $reports/congestion_global.rpt for the first global\
    route's: no detailed route"
}

# detailed route, which takes its layers from set_routing_layers: the global router's empty top layer is left out
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $clock_bottom-$top_layer
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -output_maze $reports/maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if { [check_antennas -report_file $reports/antenna.rpt] > 0 } {
  error "antenna violations, see $reports/antenna.rpt"
}
# As in the partition, the eco stage reroutes the nets of the violations left here first, in its own rounds, and
# stops on any that remain. More than ROUTE_ECO_VIOLATIONS stop the stage. The clean build of the current RTL ended
# its 64 iterations with one metal spacing violation at the pattern table macro's rdata_lo[44] pin on M2
# (runs/closure_clean_signoff.rst).
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after detailed route"
if { $violations > $::env(ROUTE_ECO_VIOLATIONS) } {
  write_db [file rootname $::env(STAGE_OUTPUT)].violations.odb
  error "detailed route ends with $violations violations, see $reports/route_drc.rpt"
}

# timing on the global route's parasitics; the final stage extracts the routed wires
report_corners $reports 10
top_summary route

write_db $::env(STAGE_OUTPUT)

# every mode at every corner on the extracted wires
report_top_modes route extracted $::env(STAGE_OUTPUT)
