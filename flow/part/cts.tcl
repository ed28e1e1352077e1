source $::env(FLOW_ROOT)/flow/common/kit.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/corners.tcl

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

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc instance_location { inst } {
  set box [$inst getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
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

# Each macro hangs on the tree through a buffer of its own, tapped where the clock reaches the macro the lead ahead of
# the registers that drive its inputs. That lead covers the macros' 50 ps input hold without hold buffers. The buffer
# sits beside the tap's driver and drives the wire to the macro, so the tap carries one small load more.
proc hang_macro { inst taps corner } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set clock_pin [$inst findITerm $::env(CTS_MACRO_CLOCK_PIN)]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set arrivals {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if { ![$pin is_top_level_port] } {
      lappend arrivals [clock_arrival $pin $corner]
    }
  }
  set target [expr { [mean $arrivals] - $::env(CTS_MACRO_LEAD_PS) }]
  set box [$clock_pin getBBox]
  set pin_x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set pin_y [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] ${name}_clock_buffer]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  set input [$buffer findITerm A]

  # taps ranked by their arrival plus the buffer's delay, and by distance; the delay is measured on each trial
  set offset 20.0
  set best {}
  for { set trial 0 } { $trial < 4 } { incr trial } {
    set ranked {}
    foreach tap $taps {
      lassign $tap tap_net arrival tap_x tap_y
      set distance [expr { abs($tap_x - $pin_x) + abs($tap_y - $pin_y) }]
      lappend ranked [list [expr { abs($arrival + $offset - $target) + 0.2 * $distance }] {*}$tap]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] cost tap_net arrival tap_x tap_y
    if { [$input getNet] ne "NULL" } {
      $input disconnect
    }
    $input connect $tap_net
    $buffer setLocation [dbu $tap_x] [dbu $tap_y]
    estimate_parasitics -placement
    set measured [clock_arrival [get_pins $name/$::env(CTS_MACRO_CLOCK_PIN)] $corner]
    if { [llength $best] == 0 || abs($measured - $target) < abs([lindex $best 1] - $target) } {
      set best [list $tap_net $measured $tap_x $tap_y]
    }
    set offset [expr { $measured - $arrival }]
  }
  lassign $best tap_net measured tap_x tap_y
  $input disconnect
  $input connect $tap_net
  $buffer setLocation [dbu $tap_x] [dbu $tap_y]
  puts [format "cts: %s clocked at %.1f ps from net %s, target %.1f ps" $name $measured [$tap_net getName] $target]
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
