proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc instance_location { inst } {
  set box [$inst getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Each macro hangs on the tree through a buffer of its own, tapped where the clock reaches the macro the lead ahead of
# the registers that drive its inputs. That lead covers the macros' 50 ps input hold without hold buffers. The buffer
# sits beside the tap's driver and drives the wire to the macro, so the tap carries one small load more. A macro that
# drives another's inputs (the top's table, whose read data returns through the BIST) is left out of the registers.
# The lead counts from the drivers' mean or earliest arrival, and a macro that lands further than the tolerance from
# its target stops the stage. clock_arrival (flow/common/kit.tcl) gives the latest arrival of its clock at a pin in ps.
# With a pin buffer's master, a second buffer sits beside the macro's clock pin and drives it, so that the long wire
# from the tap ends on a small input: at the top, a table macro's clock pin 62 um from its tap's buffer had 94 ps of
# slew at SS (runs/closure_top_cts2.rst) against the sign-off's 60 ps at TT.
proc hang_macro { inst taps corner { reference mean } { tolerance "" } { pin_buffer "" } } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set clock_pin [$inst findITerm $::env(CTS_MACRO_CLOCK_PIN)]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set arrivals {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if { ![$pin is_top_level_port] && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      lappend arrivals [clock_arrival $pin $corner]
    }
  }
  if { $reference eq "earliest" } {
    set target [expr { [tcl::mathfunc::min {*}$arrivals] - $::env(CTS_MACRO_LEAD_PS) }]
  } else {
    set target [expr { [mean $arrivals] - $::env(CTS_MACRO_LEAD_PS) }]
  }
  set box [$clock_pin getBBox]
  set pin_x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set pin_y [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] ${name}_clock_buffer]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if { $pin_buffer eq "" } {
    $clock_pin connect $net
  } else {
    set near [odb::dbInst_create $block [[ord::get_db] findMaster $pin_buffer] ${name}_clock_pin_buffer]
    set near_net [odb::dbNet_create $block ${name}_clock_pin]
    $near_net setSigType CLOCK
    [$near findITerm A] connect $net
    [$near findITerm Y] connect $near_net
    $clock_pin connect $near_net
    # outside the macro, on the side of its edge that holds the pin; legalisation takes it to the nearest free site
    set macro [$inst getBBox]
    set width [[$near getMaster] getWidth]
    if { [dbu $pin_x] - [$macro xMin] < [$macro xMax] - [dbu $pin_x] } {
      set near_x [expr { [$macro xMin] - 2 * $width }]
    } else {
      set near_x [expr { [$macro xMax] + $width }]
    }
    $near setLocation $near_x [dbu $pin_y]
    $near setPlacementStatus PLACED
  }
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
  puts [format "cts: %s clocked at %.1f ps at %s from net %s, target %.1f ps" $name $measured $corner [$tap_net getName] \
    $target]
  if { $tolerance ne "" && abs($measured - $target) > $tolerance } {
    error [format "%s is clocked %.1f ps from its target, over the tolerance of %s ps" $name [expr { $measured - $target }] \
      $tolerance]
  }
}

# Registers on paths from the input ports or to the output ports that func and mbist time, as the sign-off's clocks
# check finds them, by instance name.
proc port_registers {} {
  set ports [get_ports -filter "direction != inout" {simd_* mc_* seq_* bist_* rst_n}]
  set names {}
  foreach pin [get_fanout -from [get_ports -filter "direction == input" $ports] -endpoints_only -flat] {
    dict set names [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [get_ports -filter "direction == output" $ports] -startpoints_only -flat] {
    if { ![$pin is_top_level_port] } {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  return $names
}

# a buffer of the given master between a clock net and some of its register clock pins, at their centre
proc insert_clock_buffer { net iterms master name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  $buffer setLocation [expr { round([mean $xs]) }] [expr { round([mean $ys]) }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf
  }
}

# A register that the tree hangs on a branch net, above the leaves, sits at the end of that branch's long wire: two did
# at the rebuilt closure partition and reached 110.9 ps of clock slew at TT against 60 ps. Each gets a leaf buffer of
# its own beside it.
proc buffer_branch_registers { master prefix } {
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set clock_pin [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$clock_pin getNet]
    if { $net eq "NULL" || [string match *leaf* [$net getName]] } {
      continue
    }
    set driver [lindex [lmap iterm [$net getITerms] { if { ![$iterm isOutputSignal] } continue; set iterm }] 0]
    if { $driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] } {
      continue
    }
    puts "clock: [get_full_name $pin] on the branch net [$net getName] gets a leaf buffer of its own"
    insert_clock_buffer $net [list $clock_pin] $master ${prefix}_leaf_$count
    incr count
  }
  return $count
}

# Register clock pins further than the reach from their clock net's driver, along the wire's Manhattan length, in groups
# at most the span apart in x and in y, each group on a buffer of its own at its centre, driven by the same net. At
# the top the tree builder hung spine registers along a channel row on leaves 131 um long, whatever the cluster
# diameter asked, and the pins at the far end had 75.2 ps of clock slew at TT against 60 ps. Returns the buffer count.
proc buffer_far_sinks { reach span master prefix } {
  set block [ord::get_db_block]
  set reach [dbu $reach]
  set span [dbu $span]
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { ![[$inst getMaster] isBlock] } {
      dict set registers [$inst getName]/[get_property $pin lib_pin_name] 1
    }
  }
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if { !$found } {
      continue
    }
    set far {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if { ![dict exists $registers $name] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { $found && abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
        lappend far [list $x $y $iterm]
      }
    }
    set groups {}
    foreach sink [lsort -integer -index 0 $far] {
      lassign $sink x y iterm
      set placed 0
      for { set g 0 } { $g < [llength $groups] } { incr g } {
        lassign [lindex $groups $g] x0 y0 members
        if { $x - $x0 <= $span && abs($y - $y0) <= $span } {
          lset groups $g [list $x0 $y0 [concat $members [list $iterm]]]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    # A group with a register named in ECO_FAR_PARENT_SINKS takes its buffer's input from the net ahead of the leaf
    # driver: at the top the partitions' reset synchronizers stand in the west strip 94 um from their leaf's driver,
    # and a far buffer behind the leaf clocked them 48.5 ps after the port registers' mean at SS (limit 47.2 ps).
    set parent ""
    set input [[$driver getInst] findITerm A]
    if { $input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK" } {
      set parent [$input getNet]
    }
    foreach group $groups {
      set members [lindex $group 2]
      set tap $net
      if { $parent ne "" } {
        foreach iterm $members {
          foreach pattern $::env(ECO_FAR_PARENT_SINKS) {
            if { [string match $pattern [[$iterm getInst] getName]] } {
              set tap $parent
            }
          }
        }
      }
      puts "clock: [llength $members] registers on [$net getName] beyond [microns $reach] um from its driver get a buffer\
        of their own, on [$tap getName]"
      insert_clock_buffer $tap $members $master ${prefix}_far_$count
      incr count
    }
  }
  return $count
}

# Port registers clocked earlier than the window before the mean of every register at a corner get a delay buffer
# between their leaf and their clock pins, one for each leaf net.
proc delay_early_port_registers { corner window master prefix } {
  set ports [port_registers]
  set count 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set average [mean $times]
    set early {}
    dict for {pin corners} $pins {
      set offset [expr { 1e12 * ([dict get $corners $corner] - $average) }]
      if { $offset < -$window && [dict exists $ports [get_full_name [$pin instance]]] } {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        dict lappend early [[$iterm getNet] getName] $iterm
      }
    }
    dict for {name iterms} $early {
      puts "clock: [llength $iterms] port registers on $name more than $window ps before the mean at $corner get a delay buffer"
      insert_clock_buffer [[ord::get_db_block] findNet $name] $iterms $master ${prefix}_delay_$count
      incr count
    }
  }
  return $count
}
