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

# One line: worst and total slack at each corner in ps, failing endpoints and electrical violations. Fanout is left to
# the sign-off, since counting it crashes the timer (signal 11 in CheckFanouts) once global-route parasitics are in.
proc top_summary { stage } {
  set parts {}
  foreach corner $::env(CTS_CORNERS) {
    set scene [sta::find_scene $corner]
    lappend parts [format "%s setup %.1f (total %.1f) hold %.1f (total %.1f)" $corner \
      [expr { 1e12 * [sta::worst_slack_scene $scene max] }] [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] \
      [expr { 1e12 * [sta::worst_slack_scene $scene min] }] [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene min] }]]
  }
  lappend parts [format "failing endpoints %d setup %d hold, violations %d slew %d capacitance" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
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
  report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
}

# standard cells that stand in a side strip, beside a partition, as a dictionary of instances
proc strip_cells {} {
  set block [ord::get_db_block]
  set parts [lmap k {0 1 2 3} { [$block findInst u_part$k] getBBox }]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $parts {
      if { $y >= [$box yMin] && $y < [$box yMax] && ($x < [$box xMin] || $x >= [$box xMax]) } {
        dict set found $inst 1
        break
      }
    }
  }
  return $found
}

# A side strip has room for the wires of the port buffers beside it and little else. A repeater or hold buffer that
# the resizer puts on a wire across a partition is legalised to the nearest free site, often in a strip, and its net
# then runs the length of the strip, since the partitions leave a strip cell no way out but along the strip. So every
# strip cell outside keep whose pins reach beyond the strips and the partitions' side edges, unlike a hold buffer on a
# link, moves to the nearest channel row, at the mean x of the pins that it connects to, held over the partition.
# Legalisation follows.
proc clear_strips { keep } {
  set block [ord::get_db_block]
  set margin [dbu 2]
  set edge [dbu 1]
  set west [[[$block findInst u_part0] getBBox] xMin]
  set east [[[$block findInst u_part0] getBBox] xMax]
  set moved 0
  dict for {inst flag} [strip_cells] {
    if { [dict exists $keep $inst] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}
         || [string match TIE* [[$inst getMaster] getName]] } {
      continue
    }
    set beyond 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found other_x other_y
        if { $found && $other_x > $west + $edge && $other_x < $east - $edge } {
          set beyond 1
        }
      }
    }
    if { !$beyond } {
      continue
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set width [[$inst getMaster] getWidth]
    for { set k 0 } { $k < 4 } { incr k } {
      set box [[$block findInst u_part$k] getBBox]
      if { $y >= [$box yMin] && $y < [$box yMax] } {
        break
      }
    }
    set target [$box yMax]
    if { $k < 3 && $y - ([$box yMin] - $height) < $target - $y } {
      set target [expr { [$box yMin] - $height }]
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] ne $inst } {
          lassign [$other getAvgXY] found other_x other_y
          if { $found } {
            lappend pins $other_x
          }
        }
      }
    }
    if { [llength $pins] > 0 } {
      set x [expr { round([tcl::mathop::+ {*}$pins] / double([llength $pins])) }]
    }
    set x [expr { min(max($x, [$box xMin] + $margin), [$box xMax] - $margin - $width) }]
    $inst setLocation $x $target
    incr moved
  }
  return $moved
}
