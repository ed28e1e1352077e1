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

# The stages from the scan stage to the tree open the top with each corner's partition view and read the constraints
# before the tree, where the port budgets count from the clocks' edges.
proc open_top_stage {} {
  open_top_corners
  read_top_constraints
}

# Once the tree is built, the SDCs' port budgets count from the register nearest the mean clock arrival, which the
# sign-off's at_mean_arrival chooses when an SDC is read, on the timing that the session has then; the sign-off reads
# its SPEF first. A session on estimated wires therefore reads its constraints (the command read) once as before the
# tree, which defines the clocks, propagates them, since the estimate leaves an ideal clock's nets without wires, runs
# the estimate (the command estimate), and reads the constraints again with the tree. The first reading sets no
# reference pin, so the helper lets the second set them.
proc read_constraints_on_estimates { read estimate } {
  set ::clock_tree_built 0
  {*}$read
  set_propagated_clock [all_clocks]
  {*}$estimate
  set ::clock_tree_built 1
  {*}$read
}

# The routed top after the tree with its wires extracted and read for every corner ahead of the constraints, as the
# sign-off reads them. Extraction rewrites the wires it reads, so it runs on the saved database in a session of its
# own, which writes the SPEF.
proc open_routed_top { database spef } {
  open_top_corners
  set script [file rootname $spef]_extract.tcl
  set handle [open $script w]
  puts $handle "source $::env(FLOW_ROOT)/flow/common/corners.tcl"
  puts $handle "read_db $database"
  puts $handle "extract_routed $spef"
  close $handle
  set log [file rootname $spef]_extract.log
  file delete $spef
  if { [catch { exec openroad -exit -no_init -no_splash -threads $::env(THREADS) -log $log $script >& /dev/null }] \
         || ![file exists $spef] } {
    error "extraction of $database failed, see $log"
  }
  foreach corner $::env(CTS_CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_top_constraints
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

# Setup and hold of every mode at every corner of CTS_CORNERS, one line a mode and corner, timed as the sign-off times
# them: one corner's libraries and one mode's constraints in a session of their own, since with several corners in one
# session OpenSTA gives generated clocks and reference pins the slow corner's latency at the fast corner too. The
# sessions read a database of the stage, with wires estimated from placement or extracted once routed. The label
# begins each line.
proc report_top_modes { label wires database } {
  set folder $::env(STAGE_DIR)/modes
  file mkdir $folder
  set tag [regsub -all {[^A-Za-z0-9]+} $label _]
  set tree_built [expr { [info exists ::clock_tree_built] && $::clock_tree_built }]
  set modes [list [file rootname [file tail $::env(SDC)]]]
  foreach file [lsort [glob $::env(FLOW_ROOT)/[file dirname $::env(SDC)]/*.sdc]] {
    if { [file rootname [file tail $file]] ni $modes } {
      lappend modes [file rootname [file tail $file]]
    }
  }
  set jobs {}
  foreach mode $modes {
    foreach corner $::env(CTS_CORNERS) {
      set prefix $folder/${tag}_${mode}_$corner
      set handle [open $prefix.tcl w]
      puts $handle "source $::env(FLOW_ROOT)/flow/common/kit.tcl"
      puts $handle "source $::env(FLOW_ROOT)/flow/top/common.tcl"
      puts $handle "time_top_mode $corner $mode $database $wires $tree_built $prefix"
      close $handle
      lappend jobs "openroad -exit -no_init -no_splash -threads 1 -log $prefix.log $prefix.tcl > /dev/null 2>&1"
    }
  }
  set list $folder/${tag}_jobs.txt
  set handle [open $list w]
  puts $handle [join $jobs \n]
  close $handle
  catch { exec xargs -P $::env(THREADS) -d \n -I COMMAND sh -c COMMAND < $list }
  set failed {}
  set lines {}
  foreach mode $modes {
    foreach corner $::env(CTS_CORNERS) {
      set result $folder/${tag}_${mode}_$corner.txt
      if { ![file exists $result] } {
        lappend failed "$mode at $corner"
        continue
      }
      set handle [open $result]
      lappend lines "$label: [string trim [read $handle]]"
      close $handle
    }
  }
  puts [join $lines \n]
  set handle [open $::env(STAGE_DIR)/modes.rpt a]
  puts $handle [join $lines \n]
  close $handle
  if { [llength $failed] > 0 } {
    error "mode timing failed for [join $failed {, }], see $folder"
  }
}

# worst slack and failing endpoints of the paths that a find_timing_paths selection gives, or {} if there are none
proc path_figures { args } {
  set ends [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if { [llength $ends] == 0 } {
    return {}
  }
  set slacks [lmap end $ends { get_property $end slack }]
  set failing [llength [lmap slack $slacks { if { $slack >= 0 } continue; set slack }]]
  return [list [tcl::mathfunc::min {*}$slacks] $failing]
}

# one mode at one corner, in a session of its own; prefix names the reports and the result line's file
proc time_top_mode { corner mode database wires tree_built prefix } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIBERTY_FILES) {
    read_liberty [corner_liberty $lib $corner]
  }
  read_liberty [partition_view $corner]
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layers $::env(PLACE_WIRE_LAYERS)
  # Routed wires are extracted and read back ahead of the SDC, as the sign-off reads its SPEF and as the partition's
  # mode sessions do, so that the port budgets' reference register is chosen on them. extract_parasitics alone
  # annotates nothing to the timer: the first closure top's route stage timed its modes on pin loads only, and read no
  # slew over the limit (the sign-off read 98 pins at SS, worst 0.831 ns) and FF hold -22.1 ps where the sign-off read
  # -35.0 ps.
  if { $wires eq "extracted" } {
    source $::env(FLOW_ROOT)/flow/common/corners.tcl
    set spef $prefix.spef
    extract_routed $spef
    read_spef $spef
    file delete $spef
  }
  set sdc $::env(FLOW_ROOT)/[file dirname $::env(SDC)]/$mode.sdc
  if { $tree_built } {
    set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)
  }
  if { $tree_built && $wires ne "extracted" } {
    read_constraints_on_estimates [list read_sdc $sdc] {estimate_parasitics -placement}
  } else {
    set ::clock_tree_built $tree_built
    read_sdc $sdc
  }
  set_max_transition $::env(PLACE_MAX_SLEW_PS) [current_design]
  if { $tree_built } {
    set_propagated_clock [all_clocks]
  }
  if { $wires ne "extracted" } {
    estimate_parasitics -placement
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt
  report_check_types -max_slew -violators > ${prefix}_slew.rpt
  set line [format "%s %s setup %.1f ps (total %.1f ps, %d failing), hold %.1f ps (total %.1f ps, %d failing), %d pins over the slew limit" \
    $mode $corner [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::total_negative_slack_cmd max] }] \
    [sta::endpoint_violation_count max] [expr { 1e12 * [sta::worst_slack_cmd min] }] \
    [expr { 1e12 * [sta::total_negative_slack_cmd min] }] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count]]

  # hold from the scan enable registers, the registers that reach the partitions' scan enable pins, and output hold on
  # the APB read data
  set enables {}
  foreach pin [get_fanin -to [get_pins u_part*/scan_en] -startpoints_only -flat] {
    if { ![$pin is_top_level_port] } {
      lappend enables [$pin instance]
    }
  }
  if { [llength $enables] > 0 } {
    set figures [path_figures -path_delay min -from $enables]
    if { [llength $figures] > 0 } {
      append line [format ", hold from the scan enable registers %.1f ps (%d failing)" {*}$figures]
    }
  }
  set figures [path_figures -path_delay min -to [get_ports apb_prdata*]]
  if { [llength $figures] > 0 } {
    append line [format ", apb_prdata output hold %.1f ps (%d failing)" {*}$figures]
  }
  report_checks -path_delay min -to [get_ports apb_prdata*] -group_path_count 3 -digits 1 > ${prefix}_apb_hold.rpt

  # once the tree is built, the slowest clock edge at a register, and in the flow's own mode, where one clock reaches
  # them all, the arrivals at the partitions' clock pins
  if { $tree_built } {
    set worst {0 none}
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max_rise]
      if { $slew > [lindex $worst 0] } {
        set worst [list $slew [get_full_name $pin]]
      }
    }
    append line [format ", clock pin slew up to %.1f ps (%s)" {*}$worst]
  }
  if { $mode eq [file rootname [file tail $::env(SDC)]] && $tree_built } {
    set arrivals [lmap k {0 1 2 3} { get_property [get_pins u_part$k/$::env(CTS_PART_CLOCK_PIN)] arrival_max_rise }]
    append line [format ", partition clock pins %s ps (spread %.1f ps)" [join [lmap value $arrivals { format %.1f $value }] " "] \
      [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]]
  }

  # at the slow corner, the top's inputs whose setup into a partition pin has less than the guard's slack, for the
  # hold repair at the fast corner
  if { $corner eq [lindex $::env(CTS_CORNERS) 0] } {
    set handle [open ${prefix}_guard.txt w]
    set pins [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]
    foreach end [find_timing_paths -to $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max [expr { $::env(CTS_HOLD_SETUP_GUARD_PS) }]] {
      set start [get_property $end startpoint]
      if { [$start is_top_level_port] } {
        puts $handle [format "%s %.1f" [get_full_name $start] [get_property $end slack]]
      }
    }
    close $handle
  }

  # the port budgets' reference registers, by clock
  set chosen [lsort [array names ::clock_arrival::chosen]]
  if { [llength $chosen] > 0 } {
    append line ", port budget references [join [lmap key $chosen { string map {, " at "} $key }] {, }]"
  }

  set handle [open $prefix.txt.part w]
  puts $handle $line
  close $handle
  file rename -force $prefix.txt.part $prefix.txt
}

# Hold repair in one mode at one corner, from one database to another, in a session of its own as for the mode
# reports, since the stage's own session holds only the functional constraints.
proc repair_top_mode_hold { mode corner from to margin { guard "" } } {
  set folder $::env(STAGE_DIR)/modes
  file mkdir $folder
  set name repair_${mode}_$corner
  set handle [open $folder/$name.tcl w]
  puts $handle "source $::env(FLOW_ROOT)/flow/common/kit.tcl"
  puts $handle "source $::env(FLOW_ROOT)/flow/top/common.tcl"
  puts $handle "hold_session $corner $mode $from $to $margin $folder/$name.txt $guard"
  close $handle
  if { [catch { exec openroad -exit -no_init -no_splash -threads $::env(THREADS) -log $folder/$name.log $folder/$name.tcl \
                  > $folder/$name.out 2>@1 }] || ![file exists $folder/$name.txt] } {
    error "hold repair in $mode at $corner failed, see $folder/$name.log"
  }
  set handle [open $folder/$name.txt]
  puts "cts: [string trim [read $handle]]"
  close $handle
}

# An input whose path into a partition pin has less setup slack at the slow corner than CTS_HOLD_SETUP_GUARD_PS, in
# the guard file, and whose hold is met here, keeps its nets: a hold buffer there costs about 30 ps at SS, and the
# repair at FF, which sees no slow corner, took the four mc*_feed_ready inputs from +18 to -12.4 ps of setup at SS to
# raise their hold from +5.7 ps to the margin (runs/closure_top_cts2.rst).
proc hold_session { corner mode from to margin result { guard "" } } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIBERTY_FILES) {
    read_liberty [corner_liberty $lib $corner]
  }
  read_liberty [partition_view $corner]
  read_db $from
  kit_estimates
  set_wire_rc -signal -layers $::env(PLACE_WIRE_LAYERS)
  set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)
  read_constraints_on_estimates [list read_sdc $::env(FLOW_ROOT)/[file dirname $::env(SDC)]/$mode.sdc] \
    {estimate_parasitics -placement}
  set_propagated_clock [all_clocks]
  set_max_transition $::env(PLACE_MAX_SLEW_PS) [current_design]
  if { !$::env(CTS_PARTITION_HOLD) } {
    set_false_path -hold -to [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]
  }
  set residents [strip_cells]
  set cells [llength [[ord::get_db_block] getInsts]]
  estimate_parasitics -placement
  set before [list [expr { 1e12 * [sta::worst_slack_cmd min] }] [sta::endpoint_violation_count min]]
  set kept {}
  if { $guard ne "" } {
    set handle [open $guard]
    set ports [lmap line [split [string trim [read $handle]] \n] { lindex $line 0 }]
    close $handle
    foreach port $ports {
      if { $port eq "" } {
        continue
      }
      set path [find_timing_paths -from [get_ports $port] -path_delay min]
      if { [llength $path] == 0 || [get_property $path slack] < 0 } {
        continue
      }
      foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if { $net ne "" && $net ne "NULL" } {
          dict set kept [get_full_name $net] 1
        }
      }
      puts [format "hold: %s keeps its nets, hold %.1f ps" $port [get_property $path slack]]
    }
    if { [dict size $kept] > 0 } {
      set_dont_touch [get_nets [dict keys $kept]]
    }
  }
  repair_timing -hold -hold_margin $margin
  if { [dict size $kept] > 0 } {
    unset_dont_touch [get_nets [dict keys $kept]]
  }
  clear_strips $residents
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  set line [format "hold repair in %s at %s, %.1f ps (%d failing) before, %.1f ps (%d failing) after, %d cells added, setup %.1f ps, %d nets kept by the guard" \
    $mode $corner {*}$before [expr { 1e12 * [sta::worst_slack_cmd min] }] [sta::endpoint_violation_count min] \
    [expr { [llength [[ord::get_db_block] getInsts]] - $cells }] [expr { 1e12 * [sta::worst_slack_cmd max] }] [dict size $kept]]
  write_db $to
  set handle [open $result w]
  puts $handle $line
  close $handle
}

# rows of the channel north of a partition, or of the foot of the top strip for partition 0, that cross the die's
# centre line, nearest the partition first
proc channel_row { k index } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set low [[[$block findInst u_part$k] getBBox] yMax]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $low && [$box xMin] < $centre && [$box xMax] > $centre } {
      lappend rows [list [$box yMin] [$row getOrient]]
    }
  }
  return [lindex [lsort -integer -index 0 $rows] $index]
}

# an instance at a site of a channel row, x in dbu
proc put_in_channel { inst k index x } {
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  lassign [channel_row $k $index] y orient
  $inst setOrient $orient
  $inst setLocation [expr { $x / $site_width * $site_width }] $y
  $inst setPlacementStatus PLACED
}

# each channel's partition clock mux and group clock mux in its two rows nearest the partition, over the partition's
# clock pin
proc place_clock_muxes {} {
  set block [ord::get_db_block]
  for { set k 0 } { $k < 4 } { incr k } {
    set pin_box [[[$block findInst u_part$k] findITerm $::env(CTS_PART_CLOCK_PIN)] getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set part_mux [$block findInst [string map [list @ $k] $::env(CTS_PART_MUX)]]
    set group_mux [$block findInst [lindex $::env(SCAN_GROUP_MUXES) $k]]
    put_in_channel $part_mux $k 0 [expr { $pin_x - [[$part_mux getMaster] getWidth] }]
    put_in_channel $group_mux $k 1 $pin_x
  }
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

# Long wires are repaired, the repeaters leave the side strips and are legalised, and the repair is done a second time
# on the legal positions. The test pins' case analysis is lifted for the repair, since their nets carry the timing of
# the test modes, and set back to the functional 0. Returns the repeaters that the second clearing moved.
proc repair_on_legal_positions { residents } {
  set test_ports [get_ports $::env(PLACE_TEST_PORTS)]
  unset_case_analysis $test_ports
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(PLACE_MAX_WIRE_UM)
  clear_strips $residents
  detailed_placement
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(PLACE_MAX_WIRE_UM)
  set moved [clear_strips $residents]
  detailed_placement
  set_case_analysis 0 $test_ports
  return $moved
}

# After the constraints: the kit's layer resistance, the cells left unused, signal wires estimated on the top's own
# layers (PLACE_WIRE_LAYERS) and the kit's slew limit on every pin, since the partition's timing model gives its pins
# none.
proc top_estimates {} {
  kit_estimates
  set_wire_rc -signal -layers $::env(PLACE_WIRE_LAYERS)
  set_max_transition $::env(PLACE_MAX_SLEW_PS) [current_design]
}
