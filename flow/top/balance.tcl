# The core clock's arrivals at the top's registers and partitions, and the delay chains that level each channel's
# group of registers with its partition; the tree stage builds the chains on placement estimates, and the eco levels
# them again on the routed wires.

# the stage that prints, and whether arrivals come from placement estimates or from the routed wires' parasitics
# already read (a buffer that the chain adds there is timed without wires until the next extraction)
set ::balance_stage cts
set ::balance_wires placement

proc balance_parasitics {} {
  if { $::balance_wires eq "placement" } {
    estimate_parasitics -placement
  }
}

proc mux_output { name } {
  return [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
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
  puts [format "$::balance_stage: partition view at %s, insertion %.1f ps (%s)" $corner $::insertion($corner) \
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
  balance_parasitics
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
    balance_parasitics
    set arrival [uplevel #0 $measure]
    if { $count == 1 } {
      continue
    }
    set step [expr { max(5.0, ($arrival - $previous) / $add) }]
    set add [expr { max(1, int(($target - $arrival) / $step)) }]
  }
  puts [format "$::balance_stage: %s at %.1f ps with %d delay buffers, target %.1f ps" $name $arrival $count $target]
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
    puts "$::balance_stage: $label, $corner clock arrivals in ps, [join $line {, }]"
  }
}

# the partitions' clock pins at each corner and their spread
proc report_partition_pins { label } {
  foreach corner $::env(CTS_CORNERS) {
    set arrivals [lmap k {0 1 2 3} { clock_arrival [get_pins u_part$k/$::env(CTS_PART_CLOCK_PIN)] $corner }]
    puts [format "$::balance_stage: %s, %s partition clock pins %s ps, spread %.1f ps" $label $corner \
      [join [lmap value $arrivals { format %.1f $value }] " "] \
      [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]]
  }
}
