source $::env(FLOW_ROOT)/flow/common/kit.tcl

# typical corner, with the macros' own views
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(IR_LIBERTY) {
  read_liberty $lib
}
read_db $::env(IR_DATABASE)
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(IR_SPEF) eq "" } {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $::env(IR_SPEF)
  set parasitics $::env(IR_SPEF)
}
set output_dir $::env(IR_OUTPUT_DIR)
set report [open $::env(IR_REPORT) w]
puts $report "parasitics $parasitics"

# A macro counts as active when its chip enable is high at any time in the window. Its view is read without power,
# so the figure set for it is its whole power.
proc macro_figures {} {
  set figures {}
  foreach {master active_mw idle_mw} $::env(IR_MACRO_MW) {
    foreach inst [get_cells -quiet -filter "ref_name == $master"] {
      set pin [get_pins -of_objects $inst -filter "name == ce_in"]
      lassign [get_property $pin activity] density duty origin
      if { $origin ne "vcd" } {
        error "[get_full_name $pin] has no activity from the simulation ($origin)"
      }
      set active [expr { $density > 0 || $duty > 0 }]
      lappend figures [get_full_name $inst] $active [expr { $active ? $active_mw : $idle_mw }]
    }
  }
  return $figures
}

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
set supply $::env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# static drop, worst at a cell's supply pin
foreach net_name {VDD VSS} {
  set voltages $output_dir/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $voltages
  set reference [expr { $net_name eq "VDD" ? $supply : 0 }]
  set handle [open $voltages]
  set columns [split [string map {" " ""} [gets $handle]] ,]
  set instance_column [lsearch $columns Instance]
  set voltage_column [lsearch $columns Voltage]
  set x_column [lsearch $columns Xlocation]
  set y_column [lsearch $columns Ylocation]
  set worst {0 "" 0 0}
  while { [gets $handle line] >= 0 } {
    set fields [split $line ,]
    set drop [expr { abs([lindex $fields $voltage_column] - $reference) }]
    if { $drop > [lindex $worst 0] } {
      set worst [list $drop [lindex $fields $instance_column] [lindex $fields $x_column] [lindex $fields $y_column]]
    }
  }
  close $handle
  lassign $worst drop instance x y
  set line [format "%s worst drop %.3f mV at %s (%s, %s)" $net_name [expr { $drop * 1e3 }] $instance $x $y]
  puts "ir: $line"
  puts $report $line
}
close $report
