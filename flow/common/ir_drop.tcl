proc open_ir_design { libraries } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $libraries {
    read_liberty $lib
  }
  read_db $::env(IR_DATABASE)
  read_sdc $::env(IR_SDC)
}

proc read_parasitics {} {
  if { $::env(IR_SPEF) eq "" } {
    estimate_parasitics -placement
    return "placement estimate"
  }
  read_spef $::env(IR_SPEF)
  return $::env(IR_SPEF)
}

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

# The grid's supply pins become plain wires, and the feed points under the bumps become the pins. Returns the
# number of points on each rail.
proc feed_at_bumps { path } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set handle [open $path]
  gets $handle
  set sources {}
  while { [gets $handle line] >= 0 } {
    lassign [split $line ,] net layer x y width
    dict lappend sources $net [list $layer $x $y $width]
  }
  close $handle

  set counts {}
  foreach net_name {VDD VSS} {
    if { ![dict exists $sources $net_name] } {
      error "no feed points for $net_name in $path"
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
    dict set counts $net_name [llength [dict get $sources $net_name]]
  }
  return $counts
}

# static drop of one rail: volts, instance and place of the worst cell supply pin
proc worst_drop { net_name supply voltages } {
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
  return $worst
}

# worst drop of each rail, on the console and in the report
proc report_drops { supply output_dir report } {
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0
  foreach net_name {VDD VSS} {
    lassign [worst_drop $net_name $supply $output_dir/$net_name.voltage.csv] drop instance x y
    set line [format "%s worst drop %.3f mV at %s (%s, %s)" $net_name [expr { $drop * 1e3 }] $instance $x $y]
    puts "ir: $line"
    puts $report $line
  }
}
