# macros inside the core, on the placement grid, apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  if { [llength $macros] == 0 } {
    error "no macros found"
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isFixed] } {
      lappend faults "$name is not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    if { ([$box xMin] - [$core xMin]) % $site_width != 0 } {
      lappend faults "$name is off the site grid"
    }
    foreach other $macros {
      if { $other ne $inst && [$other getName] > $name } {
        set other_box [$other getBBox]
        if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
             && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
          lappend faults "$name overlaps [$other getName]"
        }
      }
    }
  }
  if { [llength $faults] > 0 } {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# every supply pin on its net, and each net one connected grid
proc check_supplies { nets } {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { [llength $faults] > 0 } {
    error "[llength $faults] supply pins unconnected, first [lindex $faults 0]"
  }
  foreach net $nets {
    check_power_grid -net $net -error_file $::env(STAGE_DIR)/power_grid_$net.rpt
  }
}

# a placed database's checks: legal placement, macros on the grid, every cell's supplies connected
proc check_placed {} {
  check_placement -verbose
  check_macros
  global_connect
  check_supplies {VDD VSS}
}

# worst setup slack and its total on placement estimates, into setup.rpt of the folder given
proc report_placed_slack { reports } {
  estimate_parasitics -placement
  report_worst_slack -max > $reports/setup.rpt
  report_tns >> $reports/setup.rpt
}

# Worst and total setup and hold slack at each corner of CTS_CORNERS, one line a corner after the label given, and the
# worst paths of each group (count of them) into setup_CORNER.rpt and hold_CORNER.rpt of the folder given.
proc report_corner_slacks { label reports count } {
  foreach corner $::env(CTS_CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $label $corner \
      [expr { 1e12 * [sta::worst_slack_scene $scene max] }] [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] \
      [expr { 1e12 * [sta::worst_slack_scene $scene min] }] [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene min] }]]
    report_checks -path_delay max -scenes $corner -group_path_count $count -fields {slew cap fanout} -digits 1 \
      > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count $count -fields {slew cap fanout} -digits 1 \
      > $reports/hold_$corner.rpt
  }
}
