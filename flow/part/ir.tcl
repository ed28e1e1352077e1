source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/ir_drop

# typical corner, with the macros' own views
open_ir_design $::env(IR_LIBERTY)
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics [read_parasitics]
set output_dir $::env(IR_OUTPUT_DIR)
set report [open $::env(IR_REPORT) w]
puts $report "parasitics $parasitics"

# each partition's activity, to find the one that draws most
set loudest ""
set loudest_mw 0
foreach {instance scope} $::env(IR_SCOPES) {
  read_vcd -scope $scope $::env(IR_ACTIVITY)
  report_activity_annotation > $output_dir/$instance.annotation.rpt
  report_power -digits 4 > $output_dir/$instance.power.rpt
  set added_mw 0
  set active 0
  set idle 0
  foreach {name is_active mw} [macro_figures] {
    set added_mw [expr { $added_mw + $mw }]
    if { $is_active } {
      incr active
    } else {
      incr idle
    }
  }
  set total_mw [expr { 1e3 * [lindex [sta::design_power [sta::cmd_scene]] 3] + $added_mw }]
  puts $report [format "partition %s scope %s macros %d active %d idle, added %.3f mW" $instance $scope $active $idle \
    $added_mw]
  if { $total_mw > $loudest_mw } {
    set loudest $instance
    set loudest_scope $scope
    set loudest_mw $total_mw
  }
}
if { $loudest eq "" } {
  error "no partition activity in IR_SCOPES"
}
puts $report "analyzed $loudest"
puts [format "ir: %s draws most, %.2f mW" $loudest $loudest_mw]

# that partition's activity and macro power on the grid, fed at the block's M6 supply pins
read_vcd -scope $loudest_scope $::env(IR_ACTIVITY)
foreach {name is_active mw} [macro_figures] {
  set_pdnsim_inst_power -inst $name -power [expr { $mw * 1e-3 }]
}

# static drop, worst at a cell's supply pin
report_drops $::env(IR_SUPPLY_V) $output_dir $report
close $report
