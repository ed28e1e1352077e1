source $::env(FLOW_ROOT)/flow/common/kit.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/common/macro_clock.tcl

# setup at the slow corner, hold at both
read_corner_libraries
read_db $::env(UPSTREAM)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]
set slow [lindex $::env(CTS_CORNERS) 0]

# latest arrival of a rising clock edge at a pin, in ps
proc clock_arrival { pin corner } {
  sta::worst_slack_cmd max
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [lindex [$path tag] 1] eq $corner } {
      lappend latest [$path arrival]
    }
  }
  $paths finish
  if { [llength $latest] == 0 } {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr { 1e12 * [tcl::mathfunc::max {*}$latest] }]
}

# the clock arrivals of the registers at one corner, without the macros
proc register_arrivals { corner } {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      lappend arrivals [clock_arrival $pin $corner]
    }
  }
  return $arrivals
}

proc report_arrivals { corner when } {
  set arrivals [register_arrivals $corner]
  puts [format "cts: %s, registers clocked %.1f to %.1f ps at %s, mean %.1f ps" $when [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $corner [mean $arrivals]]
}

# the macros leave the clock net while the tree is built, so that the tree balances the registers alone
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set clock_pin [$inst findITerm $::env(CTS_MACRO_CLOCK_PIN)]
    set root [$clock_pin getNet]
    $clock_pin disconnect
    lappend macros $inst
  }
}

# tree
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -sink_clustering_enable \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE_UM) -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# taps: the nets of the tree above the clock gates, with the arrival at their driver
set taps {}
set nets [list $root]
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if { ![$iterm isInputSignal] || $cell eq "NULL" || ![$cell is_buffer] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] } {
        break
      }
    }
    set tap [$output getNet]
    if { $tap eq "NULL" } {
      continue
    }
    lassign [instance_location $inst] x y
    lappend taps [list $tap [clock_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] $slow] $x $y]
    lappend nets $tap
  }
}

report_arrivals $slow "tree built"
foreach inst $macros {
  hang_macro $inst $taps $slow
}
report_arrivals $slow "macros hung"
estimate_parasitics -placement
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints

# setup and hold repair, the chains' shift paths included; hold with margin for the flat timing of the top
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS)
detailed_placement

# checks
check_placement -verbose
check_macros
global_connect
check_supplies {VDD VSS}

# reports: setup at the slow corner, hold at each, and the tree's arrivals
set reports $::env(STAGE_DIR)
estimate_parasitics -placement
set summary {}
foreach corner $::env(CTS_CORNERS) {
  set scene [sta::find_scene $corner]
  set arrivals [register_arrivals $corner]
  lappend summary [format "%s setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps), registers clocked %.1f to %.1f ps, mean %.1f ps" \
    $corner [expr { 1e12 * [sta::worst_slack_scene $scene max] }] [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] \
    [expr { 1e12 * [sta::worst_slack_scene $scene min] }] [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene min] }] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach line $summary {
  puts "cts: $line"
}

write_db $::env(STAGE_OUTPUT)

# layout picture without the grid and the taps
save_image -width 1000 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Welltap} false} -display_option {{Instances/Physical/Endcap} false} \
  [file rootname $::env(STAGE_OUTPUT)].png
