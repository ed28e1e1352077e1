source $::env(FLOW_ROOT)/flow/common/kit.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/scan_stitch.tcl
source $::env(FLOW_ROOT)/flow/common/top_scan.tcl
source $::env(FLOW_ROOT)/flow/top/common.tcl
source $::env(FLOW_ROOT)/flow/common/macro_clock.tcl

open_top_corners
read_top_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]
set_wire_rc -signal -layers $::env(PLACE_WIRE_LAYERS)
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)
set_max_transition $::env(PLACE_MAX_SLEW_PS) [current_design]
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)
set residents [strip_cells]
set slow [lindex $::env(CTS_CORNERS) 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set centre [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]

# latest arrival of a rising edge of the core clock at a pin, in ps
proc clock_arrival { pin corner } {
  sta::worst_slack_cmd max
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> path_corner clock] && $path_corner eq $corner
         && $clock eq $::env(CTS_CORE_CLOCK) } {
      lappend latest [$path arrival]
    }
  }
  $paths finish
  if { [llength $latest] == 0 } {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr { 1e12 * [tcl::mathfunc::max {*}$latest] }]
}

proc mux_output { name } {
  return [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
}

# rows of the channel north of a partition, or the foot of the top strip for partition 0, nearest the partition first
proc channel_row { k index } {
  set block [ord::get_db_block]
  set low [[[$block findInst u_part$k] getBBox] yMax]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $low && [$box xMin] < $::centre && [$box xMax] > $::centre } {
      lappend rows [list [$box yMin] [$row getOrient]]
    }
  }
  return [lindex [lsort -integer -index 0 $rows] $index]
}

# an instance at a site of a channel row, x in dbu
proc put { inst k index x } {
  lassign [channel_row $k $index] y orient
  set x [expr { $x / $::site_width * $::site_width }]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A chain of buffers at the given channels, x in dbu, each buffer's output tapped by its channel's loads. The loads of
# the last stop hang on the last buffer.
proc build_trunk { source name master stops } {
  set block [ord::get_db_block]
  set net $source
  set index 0
  foreach stop $stops {
    lassign $stop k row x loads
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer$index]
    put $buffer $k $row $x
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

# the registers of each clock mux, found through the tree, without the macros
proc registers_by_mux {} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [catch { clock_mux [$inst findITerm CLK] } mux] } {
      continue
    }
    dict lappend found $mux $pin
  }
  return $found
}

proc group_arrival { pins corner } {
  return [mean [lmap pin $pins { clock_arrival $pin $corner }]]
}

proc group_range { pins corner } {
  set arrivals [lmap pin $pins { clock_arrival $pin $corner }]
  return [format "%.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [mean $arrivals]]
}

# The insertion delay that a partition's view gives its clock pin: midway between its earliest and latest register,
# the mean of the rising min and max clock tree path tables. A view written before the partition's tree has none.
proc view_insertion { corner } {
  if { [info exists ::insertion($corner)] } {
    return $::insertion($corner)
  }
  set handle [open [partition_view $corner]]
  set text [read $handle]
  close $handle
  set scale [expr { [regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0 }]
  set sides {}
  foreach side {min max} {
    set pattern [string map [list @ $side] {timing_type : @_clock_tree_path;\s*cell_rise\s*\([^)]*\)\s*\{([^\}]*)\}}]
    if { [regexp $pattern $text -> table] && [regexp {values\s*\(([^)]*)\)} $table -> values] } {
      lappend sides [expr { $scale * [mean [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values]] }]
    }
  }
  if { [llength $sides] == 1 } {
    error "the partition's $corner view has only one clock tree path table"
  }
  set ::insertion($corner) [expr { [llength $sides] == 0 ? 0.0 : [mean $sides] }]
  puts [format "cts: partition view at %s, insertion %.1f ps (%s)" $corner $::insertion($corner) \
    [expr { [llength $sides] == 0 ? "no clock tree" : [join [lmap value $sides { format %.1f $value }] " to "] }]]
  return $::insertion($corner)
}

proc partition_arrival { k corner } {
  return [expr { [clock_arrival [get_pins u_part$k/$::env(CTS_PART_CLOCK_PIN)] $corner] + [view_insertion $corner] }]
}

# Buffers go in a chain between a net and some of its loads until the arrival that the script measures is within
# half a buffer's delay of the target. Every measure retimes the whole design, so each round adds as many as the
# delay per buffer of the last round calls for, rounded down. The first buffer also unloads the driver, which then
# speeds up, so the first round says little about the next buffers, and the second round adds one buffer as well.
proc delay_loads { pins target measure name location } {
  set count 0
  set add 1
  set step $::env(CTS_BALANCE_STEP_PS)
  estimate_parasitics -placement
  set arrival [uplevel #0 $measure]
  while { $arrival < $target - $step / 2.0 } {
    if { $count + $add > $::env(CTS_BALANCE_MAX_BUFFERS) } {
      error [format "%s: %.1f ps after %d buffers, target %.1f ps" $name $arrival $count $target]
    }
    for { set i 0 } { $i < $add } { incr i } {
      insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $pins -location $location \
        -buffer_name ${name}_delay -net_name ${name}_delay_net
    }
    incr count $add
    set previous $arrival
    estimate_parasitics -placement
    set arrival [uplevel #0 $measure]
    if { $count == 1 } {
      continue
    }
    set step [expr { max(5.0, ($arrival - $previous) / $add) }]
    set add [expr { max(1, int(($target - $arrival) / $step)) }]
  }
  puts [format "cts: %s at %.1f ps with %d delay buffers, target %.1f ps" $name $arrival $count $target]
  return $arrival
}

# every few of a group's clock pins, at most a hundred, whose mean arrival stands for the group's while it is balanced
proc sample_pins { pins } {
  set stride [expr { max(1, [llength $pins] / 100) }]
  set sample {}
  for { set i 0 } { $i < [llength $pins] } { incr i $stride } {
    lappend sample [lindex $pins $i]
  }
  return $sample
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
for { set k 0 } { $k < 4 } { incr k } {
  set pin_box [[[$block findInst u_part$k] findITerm $::env(CTS_PART_CLOCK_PIN)] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set part_mux [$block findInst [lindex $part_muxes $k]]
  set group_mux [$block findInst [lindex $::env(SCAN_GROUP_MUXES) $k]]
  put $part_mux $k 0 [expr { $pin_x - [[$part_mux getMaster] getWidth] }]
  put $group_mux $k 1 $pin_x
  $part_mux setPlacementStatus FIRM
  $group_mux setPlacementStatus FIRM
}

# The core clock runs down the centre of the die on M7, the only layer over the partitions, with a buffer in each
# channel that feeds the next and the channel's two muxes.
set stops {}
for { set k 0 } { $k < 4 } { incr k } {
  set loads [list [[$block findInst [lindex $part_muxes $k]] findITerm A1] \
    [[$block findInst [lindex $::env(SCAN_GROUP_MUXES) $k]] findITerm A1]]
  lappend stops [list $k 2 $centre $loads]
}
build_trunk [[$block findBTerm $::env(CTS_CORE_CLOCK)] getNet] core_clock $::env(CTS_TRUNK_BUFFER) $stops

# Each shift phase runs down beside it to its channel, where it feeds the channel's muxes. The loads in the top strip,
# the phase's enable register and the APB clock mux, stay on the phase's own cell, which moves beside the trunks.
for { set k 0 } { $k < 4 } { incr k } {
  set phase [$block findInst [string map [list @ $k] $::env(CTS_PHASE_CELL)]]
  set x [expr { $centre + (4 + 2 * $k) * $::env(CTS_TRUNK_OFFSET_SITES) * $site_width }]
  put $phase 0 3 $x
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
  -sink_clustering_enable -distance_between_buffers $::env(CTS_BUFFER_DISTANCE_UM)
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
  hang_macro $inst $taps $slow
}

# an arrival summed over the corners, for a command that takes the corner last
proc corner_sum { command args } {
  set total 0.0
  foreach corner $::env(CTS_CORNERS) {
    set total [expr { $total + [$command {*}$args $corner] }]
  }
  return $total
}

# group and partition arrivals at each corner, the groups' from a sample of their registers, since a fast-corner pass
# over every register takes minutes
proc report_channels { label } {
  foreach corner $::env(CTS_CORNERS) {
    set line {}
    for { set k 0 } { $k < 4 } { incr k } {
      set group [group_arrival [sample_pins [dict get $::members [lindex $::env(SCAN_GROUP_MUXES) $k]]] $corner]
      set part [partition_arrival $k $corner]
      lappend line [format "channel %d group %.1f partition %.1f (%+.1f)" $k $group $part [expr { $part - $group }]]
    }
    puts "cts: $label, $corner clock arrivals in ps, [join $line {, }]"
  }
}

# Balance in two steps. In each channel the group's registers and the partition's own registers (its clock pin plus
# the insertion delay of its view) are brought level behind the muxes, which holds in shift too. Then the channels are
# brought level with each other ahead of the muxes' core clock input, where the trunk has clocked the northern channels
# earlier. The delay buffers and the partition's tree, with its long wires, slow down differently from FF to SS, so no
# chain of buffers is level at both corners. Each step levels the sum of the corners' arrivals, which leaves the
# partition as far behind its group at one corner as ahead of it at the other, and hold is repaired at both.
set members [registers_by_mux]
puts "cts: [clock format [clock seconds] -format %T] balance starts"
foreach mux $::env(SCAN_GROUP_MUXES) {
  puts "cts: registers behind $mux clocked [group_range [dict get $members $mux] $slow]"
}
report_channels "before balancing"
set levels {}
for { set k 0 } { $k < 4 } { incr k } {
  set group_mux [lindex $::env(SCAN_GROUP_MUXES) $k]
  set part_mux [lindex $part_muxes $k]
  set registers [sample_pins [dict get $members $group_mux]]
  set group [corner_sum group_arrival $registers]
  set part [corner_sum partition_arrival $k]
  puts [format "cts: channel %d, %d of the group's registers, arrivals summed over %s, group %.1f ps, partition %.1f ps" \
    $k [llength $registers] $::env(CTS_CORNERS) $group $part]
  set location [instance_location [$block findInst $group_mux]]
  if { $group < $part } {
    set roots [get_pins -of_objects [get_nets [[mux_output $group_mux] getName]] -filter "direction == input"]
    set level [delay_loads $roots $part [list corner_sum group_arrival $registers] group$k $location]
  } else {
    set level [delay_loads [get_pins u_part$k/$::env(CTS_PART_CLOCK_PIN)] $group [list corner_sum partition_arrival $k] \
      partition$k $location]
  }
  lappend levels [list $k [expr { max($group, $part) }]]
}
set target [tcl::mathfunc::max {*}[lmap level $levels { lindex $level 1 }]]
foreach level $levels {
  lassign $level k arrival
  set group_mux [lindex $::env(SCAN_GROUP_MUXES) $k]
  set inputs [list [get_pins $group_mux/A1] [get_pins [lindex $part_muxes $k]/A1]]
  delay_loads $inputs $target [list corner_sum group_arrival [sample_pins [dict get $members $group_mux]]] channel$k \
    [instance_location [$block findInst $group_mux]]
}
report_channels balanced
foreach mux [concat $::env(SCAN_GROUP_MUXES) $part_muxes] {
  [$block findInst $mux] setPlacementStatus PLACED
}
estimate_parasitics -placement
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_top_constraints

# the balanced trees, from which the repairs can be tried again
write_db $::env(STAGE_DIR)/balanced.odb

# setup at the slow corner, hold at both, with a margin for the flat timing across the partitions
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -setup_margin $::env(CTS_SETUP_MARGIN_PS)
clear_strips $residents

# A build on the placed partition's views leaves hold at the partitions' inputs unrepaired (CTS_PARTITION_HOLD = 0),
# since those views' clock spread differs from the routed partition's and buffers for it would stay in the layout.
# Their hold is reported here, and the later figures of this stage leave them out.
if { !$::env(CTS_PARTITION_HOLD) } {
  set partition_inputs [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]
  foreach corner $::env(CTS_CORNERS) {
    report_checks -path_delay min -scenes $corner -to $partition_inputs -group_path_count 10 -format end \
      > $reports/hold_partition_inputs_$corner.rpt
  }
  top_summary "cts: partition inputs included"
  set_false_path -hold -to $partition_inputs
  puts "cts: hold at the partitions' inputs left out from here on"
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS)
puts "cts: [clear_strips $residents] cells moved out of the side strips"
detailed_placement

# checks
check_placement -verbose
check_macros
global_connect
check_supplies {VDD VSS}

# reports
estimate_parasitics -placement
report_channels repaired
report_corners $reports 10
top_summary cts

write_db $::env(STAGE_OUTPUT)

# layout picture without the grid and the taps
save_image -resolution 0.5 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Welltap} false} -display_option {{Instances/Physical/Endcap} false} \
  [file rootname $::env(STAGE_OUTPUT)].png
