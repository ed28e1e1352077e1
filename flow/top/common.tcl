proc read_partition_views {} {
  read_lef $::env(FLOW_ROOT)/$::env(PART_LEF)
  read_liberty $::env(FLOW_ROOT)/$::env(PART_LIB)
}

proc open_top_checkpoint {} {
  read_physical_views
  read_partition_views
  read_libraries
  read_db $::env(UPSTREAM)
}

# a kit Liberty file of the flow's corner at another corner; the macros have one view for every corner
proc corner_liberty { lib corner } {
  set name [string map [list _$::env(LIB_CORNER)_ _${corner}_] [file tail $lib]]
  set found [glob -nocomplain [file dirname $lib]/$name $::env(PLATFORM_DIR)/lib/NLDM/$name*]
  if { [llength $found] == 0 } {
    error "no Liberty $name for corner $corner"
  }
  return [lindex $found 0]
}

proc partition_view { corner } {
  set view $::env(FLOW_ROOT)/$::env(PARTITION_VIEWS)/opb_part_$corner.lib
  if { ![file exists $view] } {
    error "no partition view at corner $corner: $view"
  }
  return $view
}

# setup at the slow corner, hold at both
proc open_top_corners {} {
  read_physical_views
  read_lef $::env(FLOW_ROOT)/$::env(PART_LEF)
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$::env(CTS_CORNERS)
  foreach corner $::env(CTS_CORNERS) {
    foreach lib $::env(LIBERTY_FILES) {
      read_liberty -corner $corner [corner_liberty $lib $corner]
    }
    read_liberty -corner $corner [partition_view $corner]
  }
  read_db $::env(UPSTREAM)
}

# Every endpoint must be timed. check_setup counts every clock that reaches a register through the clock muxes before
# case analysis picks one, so the multiple clock check is left to the sign-off's constrained check. A generated clock
# that this mode's case analysis stops has no path from its master once the clocks propagate, and only those clocks
# may be reported so.
proc read_top_constraints {} {
  read_sdc $::env(FLOW_ROOT)/$::env(SDC)
  set report $::env(STAGE_DIR)/check_setup.rpt
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks \
    > $report
  set handle [open $report]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  foreach clock $::env(SDC_STOPPED_CLOCKS) {
    set lines [lsearch -all -inline -not -glob $lines "*generated clock $clock source pin * missing paths from master*"]
  }
  if { [llength $lines] > 0 } {
    error "constraints leave paths untimed, see $report"
  }
}

# one line: worst and total slack at each corner in ps, failing endpoints and electrical violations
proc top_summary { stage } {
  set parts {}
  foreach corner $::env(CTS_CORNERS) {
    set scene [sta::find_scene $corner]
    lappend parts [format "%s setup %.1f (total %.1f) hold %.1f (total %.1f)" $corner \
      [expr { 1e12 * [sta::worst_slack_scene $scene max] }] [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] \
      [expr { 1e12 * [sta::worst_slack_scene $scene min] }] [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene min] }]]
  }
  lappend parts [format "failing endpoints %d setup %d hold, violations %d slew %d capacitance %d fanout" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts "$stage: slack in ps, [join $parts {, }]"
}

# timing reports at each corner
proc report_corners { reports paths } {
  foreach corner $::env(CTS_CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count $paths -fields {slew cap fanout} -digits 1 \
      > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count $paths -fields {slew cap fanout} -digits 1 \
      > $reports/hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
}
