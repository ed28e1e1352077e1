source $::env(FLOW_ROOT)/flow/common/kit.tcl
source $::env(FLOW_ROOT)/flow/common/corners.tcl

# setup at the slow corner, hold at both
read_corner_libraries
read_db $::env(UPSTREAM)
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]
set reports $::env(STAGE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extraction rewrites the wires it reads (the router's patches are lost), and the router then sees violations on
# every routed net, so the wires are extracted from a saved database in a session of its own.
proc extract_wires { odb spef } {
  set script $::env(STAGE_DIR)/extract.tcl
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  puts $handle "write_spef $spef"
  close $handle
  set log [file rootname $spef].log
  exec openroad -exit -no_init -no_splash -threads $::env(THREADS) -log $log $script >& /dev/null
  if { ![file exists $spef] } {
    error "extraction failed, see $log"
  }
  foreach corner $::env(CTS_CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc worst_slacks { label } {
  set slacks {}
  foreach corner $::env(CTS_CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr { 1e12 * [sta::worst_slack_scene $scene max] }]
    set hold [expr { 1e12 * [sta::worst_slack_scene $scene min] }]
    puts [format "eco: %s, %s setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $label $corner $setup \
      [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] $hold \
      [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene min] }]]
    dict set slacks $corner [list $setup $hold]
  }
  return $slacks
}

# each signal net with its pins, their masters and places, to find what a repair touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# signal nets named by the router's violation report
proc violation_nets { report } {
  set nets {}
  set handle [open $report]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*srcs:} $line] } {
      foreach token [regexp -all -inline {net:\S+} $line] {
        set net [[ord::get_db_block] findNet [string range $token 4 end]]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  close $handle
  return [dict keys $nets]
}

proc reroute { names round } {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round reroutes [llength $names] nets"
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_$round.rpt
  detailed_route -output_drc $::env(STAGE_DIR)/eco_drc_$round.rpt -output_maze $::env(STAGE_DIR)/maze_$round.log \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  return [drt::detailed_route_num_drvs]
}

# timing on the routed wires
extract_wires $::env(UPSTREAM) $reports/routed.spef
set slacks [worst_slacks "routed"]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/setup_routed.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $reports/hold_routed.rpt

# the router's last violations, with the nets around them
set drc_nets [violation_nets [file dirname $::env(UPSTREAM)]/route_drc.rpt]
puts "eco: [llength $drc_nets] nets in the router's violations"

# repair on the extracted wires, then reroute every net that the repair changed or moved
set missed 0
dict for {corner pair} $slacks {
  if { [lindex $pair 0] < 0 || [lindex $pair 1] < 0 } {
    set missed 1
  }
}
set round 1
set violations 0
if { $missed || [llength $drc_nets] > 0 } {
  global_route -start_incremental
  if { $missed } {
    set before [net_signatures]
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

    # Only new and resized cells may move: a neighbour moved under the routed wires of other nets shorts them all.
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
           && [dict get $masters $name] eq [[$inst getMaster] getName] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    set after [net_signatures]
    set changed {}
    dict for {name pins} $after {
      if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
        lappend changed $name
      }
    }
    puts "eco: the repair changed [llength $changed] nets"
    set drc_nets [lsort -unique [concat $drc_nets $changed]]
  }
  set violations [reroute $drc_nets $round]
}

# rounds on the nets of what is left
while { $violations > 0 && $round < $::env(ECO_ROUTE_ROUNDS) } {
  set nets [violation_nets $reports/eco_drc_$round.rpt]
  incr round
  if { [llength $nets] == 0 } {
    break
  }
  global_route -start_incremental
  set violations [reroute $nets $round]
}
global_connect
if { [check_antennas -report_file $reports/antenna.rpt] > 0 } {
  error "antenna violations, see $reports/antenna.rpt"
}
if { $violations > 0 } {
  write_db [file rootname $::env(STAGE_OUTPUT)].violations.odb
  error "$violations routing violations after $round rounds, see $reports/eco_drc_$round.rpt"
}
puts "eco: no routing violations after $round rounds"

write_db $::env(STAGE_OUTPUT)

# timing after the rounds
extract_wires $::env(STAGE_OUTPUT) $reports/eco.spef
worst_slacks "after the eco"
foreach corner $::env(CTS_CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_$corner.rpt
}
