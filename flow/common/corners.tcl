# every cell library at each corner of CTS_CORNERS; the macros have one view for every corner
proc read_corner_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$::env(CTS_CORNERS)
  foreach lib $::env(LIBERTY_FILES) {
    foreach corner $::env(CTS_CORNERS) {
      set name [string map [list _$::env(LIB_CORNER)_ _${corner}_] [file tail $lib]]
      read_liberty -corner $corner [lindex [glob -nocomplain [file dirname $lib]/$name $::env(PLATFORM_DIR)/lib/NLDM/$name*] 0]
    }
  }
}

# openroad sessions, THREADS at a time, from a list of commands kept in the folder; each session's own result file
# tells whether it ran
proc run_sessions { folder jobs } {
  set list $folder/jobs.txt
  set handle [open $list w]
  puts $handle [join $jobs \n]
  close $handle
  catch { exec xargs -P $::env(THREADS) -d \n -I COMMAND sh -c COMMAND < $list }
}

# Setup and hold of each sign-off mode at each corner, timed as the sign-off times them: one corner and one mode's
# SDC in a session of their own, since with both corners loaded OpenSTA mixes their clock latencies. The sessions read
# a saved copy of the database, with wires estimated from placement or, once routed, extracted.
proc report_modes { stage modes wires } {
  set folder $::env(STAGE_DIR)/modes
  file mkdir $folder
  set database $folder/$stage.odb
  write_db $database
  set tree_built [expr { [info exists ::clock_tree_built] && $::clock_tree_built }]
  set jobs {}
  foreach corner $::env(CTS_CORNERS) {
    foreach mode $modes {
      set script $folder/${mode}_$corner.tcl
      set handle [open $script w]
      puts $handle "source $::env(FLOW_ROOT)/flow/common/kit.tcl"
      puts $handle "source $::env(FLOW_ROOT)/flow/common/corners.tcl"
      puts $handle "time_mode $corner $mode $database $wires $tree_built $folder/${mode}_$corner.txt"
      close $handle
      lappend jobs "openroad -exit -no_init -no_splash -threads 1 -log $folder/${mode}_$corner.log $script > /dev/null 2>&1"
    }
  }
  run_sessions $folder $jobs
  set failed {}
  foreach corner $::env(CTS_CORNERS) {
    foreach mode $modes {
      set result $folder/${mode}_$corner.txt
      if { ![file exists $result] } {
        lappend failed "$mode at $corner"
        continue
      }
      set handle [open $result]
      puts "$stage: [string trim [read $handle]]"
      close $handle
    }
  }
  if { [llength $failed] > 0 } {
    error "mode timing failed for [join $failed {, }], see $folder"
  }
  file delete $database
}

# Extraction of the routed wires of the loaded database into a SPEF. The kit gives the cut layers' resistance only
# in its set_layer_rc script, and the extractor reads it from the technology, so each cut layer gets it there first.
# Extraction rewrites the wires it reads, so it runs only in a session that writes no database after it.
proc extract_routed { spef } {
  set tech [ord::get_db_tech]
  set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $handle] \n] {
    if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms] } {
      [$tech findLayer $layer] setResistance [expr { 1000.0 * $kohms }]
    }
  }
  close $handle
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# one mode at one corner, in a session of its own
proc time_mode { corner mode database wires tree_built result } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIBERTY_FILES) {
    set name [string map [list _$::env(LIB_CORNER)_ _${corner}_] [file tail $lib]]
    read_liberty [lindex [glob -nocomplain [file dirname $lib]/$name $::env(PLATFORM_DIR)/lib/NLDM/$name*] 0]
  }
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Routed wires are extracted and read back ahead of the SDC, as the sign-off reads its SPEF, so that the port
  # budgets' reference register is chosen on them. extract_parasitics alone annotates nothing to the timer: the route
  # stage's tables of the first closure build were timed on pin loads only (func SS setup +73.9 ps where the sign-off
  # read -12.4 ps).
  if { $wires eq "extracted" } {
    set spef [file rootname $result].spef
    extract_routed $spef
    read_spef $spef
    file delete $spef
  }
  set ::clock_tree_built $tree_built
  read_sdc $::env(FLOW_ROOT)/[file dirname $::env(SDC)]/$mode.sdc
  if { $tree_built } {
    set_propagated_clock [all_clocks]
  }
  if { $wires ne "extracted" } {
    if { $tree_built } {
      set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    }
    estimate_parasitics -placement
  }
  set reports [file rootname $result]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${reports}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${reports}_hold.rpt
  set handle [open $result.part w]
  report_check_types -max_slew -violators > ${reports}_slew.rpt
  puts $handle [format "%s %s setup %.1f ps (total %.1f ps, %d failing), hold %.1f ps (total %.1f ps, %d failing), %d pins over the slew limit" \
    $mode $corner [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::total_negative_slack_cmd max] }] \
    [sta::endpoint_violation_count max] [expr { 1e12 * [sta::worst_slack_cmd min] }] \
    [expr { 1e12 * [sta::total_negative_slack_cmd min] }] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count]]
  close $handle
  file rename -force $result.part $result
}

# Slack at one corner in each of the modes, timed as the sign-off times it: one corner and one mode's SDC in a session
# of their own, on a saved database and its SPEF. With kind hold, the endpoints whose hold slack lies below the
# margin given; with kind setup, the setup slack of the pins given. Returns a dict of pin names and their worst slack
# over the modes in ps. Extra Liberty files (a top's partition view) come in views.
proc corner_pin_slacks { corner modes database spef kind given { views {} } } {
  set folder $::env(STAGE_DIR)/${kind}_$corner
  file mkdir $folder
  set jobs {}
  foreach mode $modes {
    set script $folder/$mode.tcl
    set handle [open $script w]
    puts $handle "source $::env(FLOW_ROOT)/flow/common/kit.tcl"
    puts $handle "source $::env(FLOW_ROOT)/flow/common/corners.tcl"
    puts $handle [list pin_slacks_session $corner $mode $database $spef $kind $given $views $folder/$mode.txt]
    close $handle
    file delete -force $folder/$mode.txt
    lappend jobs "openroad -exit -no_init -no_splash -threads 1 -log $folder/$mode.log $script > /dev/null 2>&1"
  }
  run_sessions $folder $jobs
  set slacks {}
  foreach mode $modes {
    if { ![file exists $folder/$mode.txt] } {
      error "$kind at $corner in $mode could not be timed, see $folder/$mode.log"
    }
    set handle [open $folder/$mode.txt]
    foreach line [split [string trim [read $handle]] \n] {
      if { $line eq "" } {
        continue
      }
      lassign $line pin slack
      if { ![dict exists $slacks $pin] || $slack < [dict get $slacks $pin] } {
        dict set slacks $pin $slack
      }
    }
    close $handle
  }
  return $slacks
}

# endpoints under the hold margin at one corner, in any of the modes
proc corner_hold_endpoints { corner modes database spef margin { views {} } } {
  return [corner_pin_slacks $corner $modes $database $spef hold $margin $views]
}

proc pin_slacks_session { corner mode database spef kind given views result } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIBERTY_FILES) {
    set name [string map [list _$::env(LIB_CORNER)_ _${corner}_] [file tail $lib]]
    read_liberty [lindex [glob -nocomplain [file dirname $lib]/$name $::env(PLATFORM_DIR)/lib/NLDM/$name*] 0]
  }
  foreach view $views {
    read_liberty $view
  }
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_ROOT)/[file dirname $::env(SDC)]/$mode.sdc
  set_propagated_clock [all_clocks]
  set handle [open $result.part w]
  if { $kind eq "hold" } {
    foreach end [find_timing_paths -path_delay min -slack_max $given -group_path_count 100000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint] {
      puts $handle [format "%s %.1f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
  } else {
    foreach name $given {
      puts $handle [format "%s %.1f" $name [get_property [get_pins $name] slack_max]]
    }
  }
  close $handle
  file rename -force $result.part $result
}
