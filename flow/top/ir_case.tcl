source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/ir_drop

# typical corner, with the macros' own views; the partition's timing model holds no power
open_ir_design [concat $::env(IR_LIBERTY) [list $::env(IR_PART_LIB)]]
set block [ord::get_db_block]

# wire resistance: M8 and M9 have none in the kit's files, so they get the value that the sign-off takes
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $::env(IR_M8_M9_RESISTANCE)
}
set parasitics [read_parasitics]
set output_dir $::env(IR_OUTPUT_DIR)
set report [open $::env(IR_REPORT) w]
puts $report "parasitics $parasitics"

# the top's own cells
read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
report_activity_annotation > $output_dir/top.annotation.rpt
report_power -digits 4 > $output_dir/top.power.rpt

# table macros
set blocks {}
foreach {name is_active mw} [macro_figures] {
  lappend blocks $name $mw
  puts $report [format "macro %s %s %.3f mW" $name [expr { $is_active ? "active" : "idle" }] $mw]
}

# each partition draws the power of its own analysis, macros included
set partitions [dict create {*}$::env(IR_PARTITION_MW)]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(IR_PART_MASTER) } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $partitions $name] } {
    error "no power for partition $name in IR_PARTITION_MW"
  }
  set mw [dict get $partitions $name]
  lappend blocks $name $mw
  puts $report [format "partition %s %.3f mW" $name $mw]
}

# each block draws its power through current sinks along its supply pins
draw_through_sinks $blocks $output_dir

# bumps
dict for {net_name count} [feed_at_bumps $::env(IR_SOURCES)] {
  puts $report "feed $net_name $count points"
}

# static drop, worst at a cell's or a partition's supply pin
report_drops $::env(IR_SUPPLY_V) $output_dir $report
close $report
