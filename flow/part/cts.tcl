source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks common/corners common/macro_clock

# setup at the slow corner, hold at both
read_corner_libraries
read_db $::env(UPSTREAM)
read_constraints
kit_estimates
set slow [lindex $::env(CTS_CORNERS) 0]
set fast [lindex $::env(CTS_CORNERS) end]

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

# Tree, built without obstruction awareness: it then puts the west edge's buffers in the channel, and the port
# registers stay within their window.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -sink_clustering_enable \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE_UM) -repair_clock_nets -no_obstruction_aware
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
    lappend taps [list $tap [clock_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] $fast] $x $y]
    lappend nets $tap
  }
}

report_arrivals $slow "tree built"
# The macros' 50 ps input hold binds at the fast corner, against the earliest register that drives them.
foreach inst $macros {
  hang_macro $inst $taps $fast earliest $::env(CTS_MACRO_TOLERANCE_PS)
}
report_arrivals $slow "macros hung"

# registers hung on branch nets get leaf buffers of their own
buffer_branch_registers [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)] clkbuf_register
estimate_parasitics -placement
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints

# slew, with the margin of the placement's repair; the test pins are free in these constraints
estimate_parasitics -placement
repair_design -slew_margin $::env(CTS_SLEW_MARGIN_PCT)
detailed_placement

# setup and hold repair, the chains' shift paths included; hold with margin for the flat timing of the top
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -max_buffer_percent $::env(CTS_HOLD_MAX_BUFFER_PCT)
detailed_placement

# checks
check_placed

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

# The port registers' window is 47.2 ps less about 7 ps for the spread of the four partitions' clock pins at the top.
set port_pins [port_registers]
set window $::env(CTS_PORT_WINDOW_PS)
set outside_total 0
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach corner $::env(CTS_CORNERS) {
    set all {}
    set offsets {}
    dict for {pin corners} $pins {
      set time [expr { 1e12 * [dict get $corners $corner] }]
      lappend all $time
      if { [dict exists $port_pins [get_full_name [$pin instance]]] } {
        lappend offsets $time
      }
    }
    set average [mean $all]
    set offsets [lmap time $offsets { expr { $time - $average } }]
    set outside [llength [lmap offset $offsets { if { abs($offset) <= $window } continue; set offset }]]
    incr outside_total $outside
    puts [format "cts: %s port registers %d, %+.1f to %+.1f ps from the mean %.1f ps, %d outside %s ps" $corner \
      [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $average $outside $window]
  }
}

report_modes cts {func mbist shift capture} placement

write_db $::env(STAGE_OUTPUT)

# layout picture without the grid and the taps
save_image -width 1000 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Welltap} false} -display_option {{Instances/Physical/Endcap} false} \
  [file rootname $::env(STAGE_OUTPUT)].png

# the sign-off's clocks check holds the window of 47.2 ps and the targets script the flat one, so a register a little
# outside the partition's share is reported here for the record rather than stopping the build
if { $outside_total > 0 } {
  puts "cts: warning, $outside_total port registers lie outside the window of $window ps"
}
