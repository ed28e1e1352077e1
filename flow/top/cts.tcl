source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks common/scan_stitch common/top_scan top/common top/balance common/macro_clock

open_top_stage
top_estimates
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)
set residents [strip_cells]
set slow [lindex $::env(CTS_CORNERS) 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set centre [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]

# A chain of buffers at the given channels, x in dbu, each buffer's output tapped by its channel's loads. The loads of
# the last stop hang on the last buffer.
proc build_trunk { source name master stops } {
  set block [ord::get_db_block]
  set net $source
  set index 0
  foreach stop $stops {
    lassign $stop k row x loads
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer$index]
    put_in_channel $buffer $k $row $x
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_trunk$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    incr index
  }
}

# the partitions and the table macros leave the clock nets while the trees are built, so that the tree builder
# balances the registers alone and puts no macro tree of its own under them
set parts {}
for { set k 0 } { $k < 4 } { incr k } {
  set clock_pin [[$block findInst u_part$k] findITerm $::env(CTS_PART_CLOCK_PIN)]
  lappend parts [list $clock_pin [$clock_pin getNet]]
  $clock_pin disconnect
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(MACROS) } {
    [$inst findITerm $::env(CTS_MACRO_CLOCK_PIN)] disconnect
    lappend macros $inst
  }
}

# each channel's two clock muxes above the partition's clock pin, held there while the trees are built
set part_muxes [lmap k {0 1 2 3} { string map [list @ $k] $::env(CTS_PART_MUX) }]
place_clock_muxes
foreach mux [concat $part_muxes $::env(SCAN_GROUP_MUXES)] {
  [$block findInst $mux] setPlacementStatus FIRM
}

# a buffer of the core clock's tree in the row nearest x and y, in dbu, driven by a net; returns its output net
proc tree_buffer { name net x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x >= [$box xMin] && $x + [$master getWidth] <= [$box xMax] } {
      set distance [expr { abs([$box yMin] + [$master getHeight] / 2 - $y) }]
      if { [llength $best] == 0 || $distance < [lindex $best 0] } {
        set best [list $distance $row]
      }
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setOrient [$row getOrient]
  $buffer setLocation [expr { [$box xMin] + ($x - [$box xMin]) / $site * $site }] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set ::residents $buffer 1
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# The core clock forks into equal branches, so that each channel's two muxes, and the partition's clock pin behind one
# of them, sit at the end of the same buffers and the same lengths of wire at every corner: from the middle of the
# stack up and down to the middles of partitions 0 and 1 and of partitions 2 and 3, and from each of those up and down
# to the east end of the two channels, whose buffer drives the channel's muxes. Over the partitions only M7 is free,
# so the forks stand in the east side strip, the only place beside a partition where a buffer can stand, and the taps
# stand where the strip meets their channels: with the taps 5 um further west, at the channels' east ends, each fork's
# three-pin net had its Steiner point over the partition's east edge level with the fork, where no horizontal layer is
# free, and the global route kept an overflow of 14 there. The feed from the port runs down the east ends of the
# channels north of the middle.
set pins_y [lmap k {0 1 2 3} { [[$block findInst u_part$k] getBBox] yMax }]
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set east [[[$block findInst u_part0] getBBox] xMax]
set strip_x [expr { ($east + [[$block getDieArea] xMax] - [$trunk_master getWidth]) / 2 }]
set channel_x [expr { $east - 4 * [$trunk_master getWidth] }]
set port_box [[$block findBTerm $::env(CTS_CORE_CLOCK)] getBBox]
set net [tree_buffer core_clock_port [[$block findBTerm $::env(CTS_CORE_CLOCK)] getNet] \
  [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }] [expr { [$port_box yMin] - 4 * $row_height }]]
set middle [expr { ([lindex $pins_y 1] + [lindex $pins_y 2]) / 2 }]
for { set k 0 } { [lindex $pins_y $k] > $middle } { incr k } {
  set net [tree_buffer core_clock_feed$k $net $channel_x [expr { [lindex [channel_row $k 4] 0] + $row_height / 2 }]]
}
set net [tree_buffer core_clock_middle $net $strip_x $middle]
foreach half {0 1} {
  set north [expr { 2 * $half }]
  set fork [tree_buffer core_clock_fork$half $net $strip_x \
    [expr { ([lindex $pins_y $north] + [lindex $pins_y $north+1]) / 2 }]]
  foreach k [list $north [expr { $north + 1 }]] {
    set tap [tree_buffer core_clock_tap$k $fork $strip_x [expr { [lindex [channel_row $k 2] 0] + $row_height / 2 }]]
    foreach mux [list [lindex $part_muxes $k] [lindex $::env(SCAN_GROUP_MUXES) $k]] {
      set input [[$block findInst $mux] findITerm A1]
      $input disconnect
      $input connect $tap
    }
  }
}

# Each shift phase runs down the centre of the die to its channel, where it feeds the channel's muxes. The APB clock
# mux in the top strip stays on the phase's own cell, which stands at the foot of the top strip.
for { set k 0 } { $k < 4 } { incr k } {
  set phase [$block findInst [string map [list @ $k] $::env(CTS_PHASE_CELL)]]
  set x [expr { $centre + (4 + 2 * $k) * $::env(CTS_TRUNK_OFFSET_SITES) * $site_width }]
  put_in_channel $phase 0 3 $x
  if { $k == 0 } {
    continue
  }
  set stops {}
  for { set channel 0 } { $channel <= $k } { incr channel } {
    set loads {}
    if { $channel == $k } {
      set loads [list [[$block findInst [lindex $part_muxes $k]] findITerm B1] \
        [[$block findInst [lindex $::env(SCAN_GROUP_MUXES) $k]] findITerm B1]]
    }
    lappend stops [list $channel [expr { 3 + $k - $channel }] $x $loads]
  }
  build_trunk [[$phase findITerm Y] getNet] shift_clock$k $::env(CTS_TRUNK_BUFFER) $stops
}

# port buffers on the clocks that enter the top strip straight into logic
foreach port $::env(CTS_BUFFERED_CLOCKS) {
  set net [[$block findBTerm $port] getNet]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set box [[$block findBTerm $port] getBBox]
  insert_buffer -buffer_cell $::env(CTS_TRUNK_BUFFER) -load_pins $loads \
    -location [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { [$box yMin] - 4 * $row_height }]]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
detailed_placement

# Register trees under each group's mux and the APB mux, and under every clock gate. The tree builder finds its nets
# by plain names, so the group nets, which synthesis named after a synchronizer, take the RTL's name.
for { set k 0 } { $k < 4 } { incr k } {
  [mux_output [lindex $::env(SCAN_GROUP_MUXES) $k]] rename clk_group$k
}
set roots [concat $::env(SCAN_GROUP_MUXES) [list $::env(SCAN_APB_MUX)]]
set clock_nets [lmap name $roots { [mux_output $name] getName }]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [clock format [clock seconds] -format %T] tree starts"
clock_tree_synthesis -clk_nets $clock_nets -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE_UM)
puts "cts: [clock format [clock seconds] -format %T] tree built"
write_db $::env(STAGE_DIR)/tree.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the partitions back on their muxes
foreach part $parts {
  lassign $part clock_pin net
  $clock_pin connect $net
}

# taps for the table macros: the nets of group 0's tree above the clock gates, with the arrival at their driver
set taps {}
set nets [list [mux_output [lindex $::env(SCAN_GROUP_MUXES) 0]]]
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [liberty_cell $inst]
    if { ![$iterm isInputSignal] || $cell eq "NULL" || ![$cell is_buffer] } {
      continue
    }
    set tap [[$inst findITerm Y] getNet]
    if { $tap eq "NULL" } {
      continue
    }
    lassign [instance_location $inst] x y
    lappend taps [list $tap [clock_arrival [get_pins [$inst getName]/Y] $slow] $x $y]
    lappend nets $tap
  }
}
foreach inst $macros {
  hang_macro $inst $taps $slow mean "" $::env(CTS_MACRO_PIN_BUFFER)
}

# In each channel the group's registers are brought level with the partition's own registers (its clock pin plus the
# insertion delay of its view) behind the group's mux, which holds in shift too. The delay buffers and the partition's
# tree, with its long wires, slow down differently from FF to SS, so no chain of buffers is level at both corners: the
# sum of the corners' arrivals is levelled, which leaves the partition as far behind its group at one corner as ahead
# of it at the other, and hold is repaired at both. The partitions' pins are never delayed, since the tree has already
# levelled them with each other.
set members [registers_by_mux]
puts "cts: [clock format [clock seconds] -format %T] balance starts"
foreach mux $::env(SCAN_GROUP_MUXES) {
  puts "cts: registers behind $mux clocked [group_range [dict get $members $mux] $slow]"
}
report_partition_pins "tree"
report_channels "before balancing"
for { set k 0 } { $k < 4 } { incr k } {
  set group_mux [lindex $::env(SCAN_GROUP_MUXES) $k]
  set registers [sample_pins [dict get $members $group_mux]]
  set group [corner_sum group_arrival $registers]
  set part [corner_sum partition_arrival $k]
  puts [format "cts: channel %d, %d of the group's registers, arrivals summed over %s, group %.1f ps, partition %.1f ps" \
    $k [llength $registers] $::env(CTS_CORNERS) $group $part]
  if { $group < $part } {
    set roots [get_pins -of_objects [get_nets [[mux_output $group_mux] getName]] -filter "direction == input"]
    delay_loads $roots $part [list corner_sum group_arrival $registers] group$k \
      [instance_location [$block findInst $group_mux]]
  } else {
    puts "cts: channel $k, the group's registers are clocked after the partition's, which stays level with the others"
  }
}
report_channels balanced
foreach mux [concat $::env(SCAN_GROUP_MUXES) $part_muxes] {
  [$block findInst $mux] setPlacementStatus PLACED
}
detailed_placement

# port budgets now count from the tree's mean arrival, on the estimated wires (read_constraints_on_estimates); the
# constraints read before the tree have defined the clocks, and they are propagated since the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_top_constraints

# the balanced trees, from which the repairs can be tried again
write_db $::env(STAGE_DIR)/balanced.odb

# setup at the slow corner, with a margin for the flat timing across the partitions
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -setup_margin $::env(CTS_SETUP_MARGIN_PS)
clear_strips $residents

# The muxes have moved since placement, so the test pins' nets, the muxes' selects among them, are repaired for slew
# again, with their case analysis lifted, since the resizer leaves a constant net alone.
set test_ports [get_ports $::env(PLACE_TEST_PORTS)]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -max_wire_length $::env(PLACE_MAX_WIRE_UM)
set_case_analysis 0 $test_ports
puts "cts: [clear_strips $residents] repeaters moved out of the side strips"
detailed_placement
estimate_parasitics -placement

# A build on the placed partition's views leaves hold at the partitions' inputs unrepaired (CTS_PARTITION_HOLD = 0),
# since those views' clock spread differs from the routed partition's and buffers for it would stay in the layout.
# Their hold is reported here, and the hold repair below leaves them out.
if { !$::env(CTS_PARTITION_HOLD) } {
  set partition_inputs [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]
  foreach corner $::env(CTS_CORNERS) {
    report_checks -path_delay min -scenes $corner -to $partition_inputs -group_path_count 10 -format end \
      > $reports/hold_partition_inputs_$corner.rpt
  }
}

# checks
check_placed

# reports before hold repair
estimate_parasitics -placement
report_channels repaired
report_partition_pins repaired
report_corners $reports 10
top_summary "cts: before hold repair"

# layout picture without the grid and the taps
save_image -resolution 0.5 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Welltap} false} -display_option {{Instances/Physical/Endcap} false} \
  [file rootname $::env(STAGE_OUTPUT)].png

# Hold in every mode, each at each corner in a session of its own, as the sign-off times it. With both corners in this
# session the repair saw 3,281 failing endpoints, where a session at FF alone sees 1,346, and stopped at the resizer's
# buffer limit (RSZ-0060 after 5,564 buffers). The fast corner goes first, since its buffers only add hold margin at
# the slow one.
set database $::env(STAGE_DIR)/before_hold.odb
write_db $database
report_top_modes "cts, before hold repair" placement $database
foreach mode $::env(CTS_HOLD_MODES) {
  foreach corner [lreverse $::env(CTS_CORNERS)] {
    set next $::env(STAGE_DIR)/modes/${mode}_$corner.odb
    set guard $::env(STAGE_DIR)/modes/cts_before_hold_repair_${mode}_[lindex $::env(CTS_CORNERS) 0]_guard.txt
    repair_top_mode_hold $mode $corner $database $next $::env(CTS_HOLD_MARGIN_PS) $guard
    set database $next
  }
}
file copy -force $database $::env(STAGE_OUTPUT)

# every mode at every corner on the final database
report_top_modes cts placement $::env(STAGE_OUTPUT)
