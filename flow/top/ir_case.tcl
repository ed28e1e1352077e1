source $::env(FLOW_ROOT)/flow/common/kit.tcl

# typical corner, with the macros' own views; the partition's timing model holds no power
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(IR_LIBERTY) {
  read_liberty $lib
}
read_liberty $::env(IR_PART_LIB)
read_db $::env(IR_DATABASE)
read_sdc $::env(IR_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# wire resistance: M8 and M9 have none in the kit's files, so they get the value that the sign-off takes
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $::env(IR_M8_M9_RESISTANCE)
}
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

# the top's own cells
read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
report_activity_annotation > $output_dir/top.annotation.rpt
report_power -digits 4 > $output_dir/top.power.rpt

# A table macro counts as active when its chip enable is high at any time in the window. Its view is read without
# power, so the figure set for it is its whole power.
foreach {master active_mw idle_mw} $::env(IR_MACRO_MW) {
  foreach inst [get_cells -quiet -filter "ref_name == $master"] {
    set pin [get_pins -of_objects $inst -filter "name == ce_in"]
    lassign [get_property $pin activity] density duty origin
    if { $origin ne "vcd" } {
      error "[get_full_name $pin] has no activity from the simulation ($origin)"
    }
    set active [expr { $density > 0 || $duty > 0 }]
    set mw [expr { $active ? $active_mw : $idle_mw }]
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr { $mw * 1e-3 }]
    puts $report [format "macro %s %s %.3f mW" [get_full_name $inst] [expr { $active ? "active" : "idle" }] $mw]
  }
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
  set_pdnsim_inst_power -inst $name -power [expr { $mw * 1e-3 }]
  puts $report [format "partition %s %.3f mW" $name $mw]
}

# bumps: the grid's supply pins become plain wires, and the feed points under the bumps become the pins
set handle [open $::env(IR_SOURCES)]
gets $handle
set sources {}
while { [gets $handle line] >= 0 } {
  lassign [split $line ,] net layer x y width
  dict lappend sources $net [list $layer $x $y $width]
}
close $handle
foreach net_name {VDD VSS} {
  if { ![dict exists $sources $net_name] } {
    error "no feed points for $net_name in $::env(IR_SOURCES)"
  }
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach source [dict get $sources $net_name] {
    lassign $source layer x y width
    set half [expr { $width / 2 }]
    odb::dbBox_create $bpin [$tech findLayer $layer] [dbu [expr { $x - $half }]] [dbu [expr { $y - $half }]] \
      [dbu [expr { $x + $half }]] [dbu [expr { $y + $half }]]
  }
  $bpin setPlacementStatus FIRM
  puts $report "feed $net_name [llength [dict get $sources $net_name]] points"
}

set supply $::env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# static drop, worst at a cell's or a partition's supply pin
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
