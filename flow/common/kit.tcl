# The flow's own Tcl files that a stage reads, each named below flow/ without its suffix and read at the global level
# in the order given. scripts/flow.py follows these names into a stage's stamp as it follows a source line.
proc use_flow { args } {
  foreach name $args {
    uplevel #0 [list source $::env(FLOW_ROOT)/flow/$name.tcl]
  }
}

# the kit's layer resistance and the cells that the flow leaves unused, after the constraints
proc kit_estimates {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]
}

proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
  }
}

proc read_physical_views {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

proc open_checkpoint {} {
  read_libraries
  read_db $::env(UPSTREAM)
}

# every endpoint must be timed
proc read_constraints {} {
  # the flow's own margin of hold at the partition's data inputs, which its SDC reads; the sign-off leaves it unset
  if { [info exists ::env(SDC_INPUT_HOLD_MARGIN_PS)] } {
    set ::input_hold_margin_ps $::env(SDC_INPUT_HOLD_MARGIN_PS)
  }
  read_sdc $::env(FLOW_ROOT)/$::env(SDC)
  set report $::env(STAGE_DIR)/check_setup.rpt
  check_setup -verbose > $report
  if { [file size $report] > 0 } {
    error "constraints leave paths untimed, see $report"
  }
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

proc dbu { value } {
  return [ord::microns_to_dbu $value]
}

# nearest track of a layer to a coordinate in microns, along x for a vertical layer
proc nearest_track { layer_name coordinate } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] eq "VERTICAL" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr { round(([dbu $coordinate] - $origin) / double($step)) }]
  set index [expr { max(0, min($count - 1, $index)) }]
  return [microns [expr { $origin + $index * $step }]]
}

# Latest arrival of a rising clock edge at a pin at one corner, in ps: of the clock that CTS_CORE_CLOCK names where a
# level names one (the top, whose test clocks reach the same pins), else of any clock.
proc clock_arrival { pin corner } {
  sta::worst_slack_cmd max
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> path_corner clock] && $path_corner eq $corner
         && (![info exists ::env(CTS_CORE_CLOCK)] || $clock eq $::env(CTS_CORE_CLOCK)) } {
      lappend latest [$path arrival]
    }
  }
  $paths finish
  if { [llength $latest] == 0 } {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr { 1e12 * [tcl::mathfunc::max {*}$latest] }]
}
