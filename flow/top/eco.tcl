source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow top/common top/balance common/top_scan top/mode_setup

# the top with each corner's partition view and the routed wires; the eco itself is the partition's
open_routed_top $::env(UPSTREAM) $::env(STAGE_DIR)/routed_constraints.spef
set_max_transition $::env(PLACE_MAX_SLEW_PS) [current_design]
set residents [strip_cells]
set eco_views [list [partition_view [lindex $::env(CTS_CORNERS) end]]]
set eco_slow_views [list [partition_view [lindex $::env(CTS_CORNERS) 0]]]

# The tree stage levels each channel's group of registers with its partition on placement estimates. On the routed
# wires of the first closure top the partitions' clock pins came 55 ps later at FF than estimated and the groups'
# registers 35 ps later (the trunk routes on M4 and M5, the estimate takes M6 and M7), which left the channels 10 to
# 29 ps apart in the sum of the corners' arrivals where the tree stage had left them 9 to 10 ps apart. The eco levels the
# groups again on the routed wires with more delay buffers behind each group's mux, by the tree stage's rule, before
# its repairs, where a channel is further apart than ECO_LEVEL_MIN_PS: one buffer adds about 28 ps to the sum.
# The tree stage also balances the partitions' clock pins on placement estimates, 1.0 ps apart at SS on the top of
# runs/closure_top_input_hold.rst; on its finished database they came 470.3, 479.5, 480.0 and 463.1 ps at SS and 322.7
# to 337.8 ps at FF, and that spread is in flat timing (partition 3's grant inputs, the earliest partition, -28.7 ps)
# and in the flat port skew (+49.1 ps against 47.2 ps). So the eco first levels the pins: where a pin is further than
# ECO_LEVEL_MIN_PS from the latest in the sum of the corners, delay buffers go between its partition's mux and the pin,
# one at a time while each brings the pin's worst distance from the latest pin at any corner down, and the last is
# taken out again where it did not. The groups are then levelled to the partitions. On that database partition 3's
# first buffer took its worst distance from 16.9 to 8.3 ps, and a second would have left it 11.4 ps (SS 491.4 against
# 480.0 ps), since a buffer adds 9.8 to 18.5 ps at SS and 6.7 to 10.2 ps at FF.
# the worst distance at any corner, early or late, between partition k's clock pin and the latest of the others
proc pin_distance { pins k } {
  set worst 0.0
  foreach corner $::env(CTS_CORNERS) {
    set others [lmap pin [lreplace $pins $k $k] { clock_arrival $pin $corner }]
    set worst [expr { max($worst, abs([clock_arrival [lindex $pins $k] $corner] - [tcl::mathfunc::max {*}$others])) }]
  }
  return $worst
}

# Delay buffers level the pins to the latest, and a later partition clock pin takes hold from the partition's inputs
# at FF. On the routed top of runs/closure_top_relayout.rst partitions 1 and 2 came 16 to 17 ps later at FF and 19 ps
# at SS than partitions 0 and 3, in the wires from their forks to their taps, and their inputs missed hold at FF by
# up to 11.7 ps with 43 ps of setup at SS, where two delay buffers cost 57 ps; levelling partitions 0 and 3 up to them
# would have taken theirs (+5.6 ps) down as far. So a pin more than ECO_LEVEL_MIN_PS later than the earliest in the
# sum of the corners first gets the faster master of its mux (ECO_PART_MUX_FAST_CELL): on that database the low-Vt mux
# brought partitions 1 and 2 7.3 ps earlier at FF and 16 ps at SS, their inputs to -4.6 ps of hold with 26 ps of setup.
proc speed_late_partition_pins { pins } {
  set block [ord::get_db_block]
  set fast [[ord::get_db] findMaster $::env(ECO_PART_MUX_FAST_CELL)]
  if { $fast eq "NULL" } {
    error "no master $::env(ECO_PART_MUX_FAST_CELL)"
  }
  set sums [lmap pin $pins { corner_sum clock_arrival $pin }]
  set earliest [tcl::mathfunc::min {*}$sums]
  set edits 0
  for { set k 0 } { $k < 4 } { incr k } {
    set mux [$block findInst [string map [list @ $k] $::env(CTS_PART_MUX)]]
    if { [lindex $sums $k] - $earliest <= $::env(ECO_LEVEL_MIN_PS) || [$mux getMaster] eq $fast } {
      continue
    }
    set before [[$mux getMaster] getName]
    if { ![$mux swapMaster $fast] } {
      error "the mux of partition $k does not take $::env(ECO_PART_MUX_FAST_CELL)"
    }
    set after [corner_sum clock_arrival [lindex $pins $k]]
    puts [format "eco: partition %d clock pin %.1f ps after the earliest in the sum of the corners, %.1f ps with its mux\
      %s for %s" $k [expr { [lindex $sums $k] - $earliest }] [expr { $after - $earliest }] $::env(ECO_PART_MUX_FAST_CELL) \
      $before]
    incr edits
  }
  return $edits
}

proc level_partition_pins {} {
  set block [ord::get_db_block]
  set name $::env(CTS_PART_CLOCK_PIN)
  set pins [lmap k {0 1 2 3} { get_pins u_part$k/$name }]
  set edits [speed_late_partition_pins $pins]
  set sums [lmap pin $pins { corner_sum clock_arrival $pin }]
  set latest [tcl::mathfunc::max {*}$sums]
  for { set k 0 } { $k < 4 } { incr k } {
    if { $latest - [lindex $sums $k] <= $::env(ECO_LEVEL_MIN_PS) } {
      continue
    }
    set pin [lindex $pins $k]
    set iterm [[$block findInst u_part$k] findITerm $name]
    set location [instance_location [$block findInst [string map [list @ $k] $::env(CTS_PART_MUX)]]]
    set start [pin_distance $pins $k]
    set distance $start
    set count 0
    while { $count < $::env(CTS_BALANCE_MAX_BUFFERS) } {
      insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $pin -location $location \
        -buffer_name eco_part${k}_delay -net_name eco_part${k}_delay_net
      set after [pin_distance $pins $k]
      if { $after < $distance } {
        incr count
        set distance $after
        continue
      }
      # the last buffer did not help: its loads go back to its input net
      set net [$iterm getNet]
      set buffer [lindex [lmap driver [$net getITerms] { if { ![$driver isOutputSignal] } continue; $driver getInst }] 0]
      set input [[$buffer findITerm A] getNet]
      $iterm disconnect
      $iterm connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      break
    }
    puts [format "eco: partition %d clock pin %.1f ps from the latest other at worst, %.1f ps with %d delay buffers" $k \
      $start $distance $count]
    incr edits $count
  }
  return $edits
}

proc level_clock_repair {} {
  if { !$::env(ECO_LEVEL_GROUPS) } {
    return 0
  }
  set block [ord::get_db_block]
  set ::balance_stage eco
  set ::balance_wires routed
  report_partition_pins "routed, before levelling"
  set edits [level_partition_pins]
  report_partition_pins "routed, partition pins levelled"
  set ::members [registers_by_mux]
  report_channels "routed, before levelling"
  for { set k 0 } { $k < 4 } { incr k } {
    set group_mux [lindex $::env(SCAN_GROUP_MUXES) $k]
    set registers [sample_pins [dict get $::members $group_mux]]
    set group [corner_sum group_arrival $registers]
    set part [corner_sum partition_arrival $k]
    puts [format "eco: channel %d, arrivals summed over %s, group %.1f ps, partition %.1f ps" $k $::env(CTS_CORNERS) \
      $group $part]
    if { $part - $group > $::env(ECO_LEVEL_MIN_PS) } {
      set before [llength [$block getInsts]]
      set roots [get_pins -of_objects [get_nets [[mux_output $group_mux] getName]] -filter "direction == input"]
      delay_loads $roots $part [list corner_sum group_arrival $registers] eco_group$k \
        [instance_location [$block findInst $group_mux]]
      incr edits [expr { [llength [$block getInsts]] - $before }]
    }
  }
  report_channels "routed, levelled"
  return $edits
}

# The partition clock pins move again after the first reroute. On the top of runs/closure_top_reset_race.rst the eco
# levelled them to 446.9, 447.7, 442.9 and 452.7 ps at SS on the route stage's wires, and the finish measured 452.6,
# 458.7, 444.3 and 456.9 ps: the trunk net to the taps of partitions 0 and 1 gained 3.2 fF in the first reroute with
# its own wire unchanged, from wires routed beside it, and partition 1's registers, 8.5 ps after the mean of the port
# registers, took the flat port skew 1.1 ps over its limit (C-46). So where ECO_RELEVEL_PINS is 1 the pins are
# levelled again on the wires of the first reroute, by the same rule, and where a buffer went in, setup is repaired
# by sizing in func and in each mode of ECO_SETUP_MODES, ahead of the fast-corner hold check. The groups of registers
# are not levelled again: the top's own port registers set its port skew, 47.0 ps at SS against 47.15 ps there.
proc level_rerouted_edits {} {
  if { !$::env(ECO_RELEVEL_PINS) } {
    return 0
  }
  set ::balance_wires routed
  report_partition_pins "rerouted, before levelling"
  set edits [level_partition_pins]
  if { $edits == 0 } {
    return 0
  }
  report_partition_pins "rerouted, partition pins levelled"
  repair_timing -setup -skip_buffering -skip_gate_cloning -setup_margin $::env(ECO_SETUP_MARGIN_PS)
  foreach mode $::env(ECO_SETUP_MODES) {
    puts "eco: [repair_mode_setup $mode [lindex $::env(CTS_CORNERS) 0] extracted $::env(ECO_SETUP_MARGIN_PS)] cells\
      resized for setup in $mode"
  }
  return $edits
}

# Output ports take a larger hold margin at the fast corner in the modes of ECO_PORT_HOLD_MODES, where their budgets
# leave them nanoseconds of setup. A port's budget starts at the mean clock arrival of the port registers, which the
# views take without the partitions' own registers and flat timing with them: on the top of C-46 the apb outputs read
# +5.0 ps of hold at FF in shift and capture on the views and -6.2 ps flat, their reference 11.2 ps later there.
proc level_hold_endpoints { corner spef } {
  set ends {}
  dict for {name slack} [corner_hold_endpoints $corner $::env(ECO_PORT_HOLD_MODES) $::env(STAGE_OUTPUT) $spef \
                           $::env(ECO_PORT_HOLD_MARGIN_PS) $::eco_views] {
    set port [get_ports -quiet $name]
    if { [llength $port] == 1 && [llength [get_pins -quiet $name]] == 0 && [get_property $port direction] eq "output" } {
      dict set ends $name [list $slack $::env(ECO_PORT_HOLD_MARGIN_PS)]
    }
  }
  return $ends
}

# Ports that placement left without a buffer: inputs under case analysis in the functional constraints (test_mbist),
# since buffer_ports leaves them, and outputs that the clocking drives straight from a gate (scan_phase); the
# sign-off's port_buffers check failed on both. Each gets a buffer beside its pin: an input's loads move behind it, and
# an output's driver and other loads move ahead of it.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
  set inserted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    if { $direction ni {INPUT OUTPUT} || $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0 } {
      continue
    }
    set iterms [$net getITerms]
    if { $direction eq "INPUT" } {
      set near [lindex $iterms 0]
      set bare [expr { [llength $iterms] != 1 }]
    } else {
      set near [lindex [lmap iterm $iterms { if { ![$iterm isOutputSignal] } continue; set iterm }] 0]
      set bare [expr { [llength $iterms] != 1 || $near eq "" }]
      if { $near eq "" } {
        set near [lindex $iterms 0]
      }
    }
    if { !$bare } {
      set cell [get_lib_cells -quiet -of_objects [get_cells [[$near getInst] getName]]]
      if { [llength $cell] == 1 && [get_property $cell is_buffer] } {
        continue
      }
    }
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set name [$bterm getName]
    if { $direction eq "INPUT" } {
      set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
    } else {
      set inner [odb::dbNet_create $block ${name}_unbuffered]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    puts "eco: [string tolower $direction] port $name gets a buffer beside its pin"
    incr inserted
  }
  return $inserted
}

# A place over a partition, where no cell can stand, moves to the middle of the nearer side strip at the same height:
# a wire between two channels runs there, since the partitions block M1 to M6.
proc level_buffer_place { x y } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  for { set k 0 } { $k < 4 } { incr k } {
    set box [[$block findInst u_part$k] getBBox]
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      if { $x - [$box xMin] < [$box xMax] - $x } {
        return [list [expr { ([$die xMin] + [$box xMin]) / 2 }] $y]
      }
      return [list [expr { ([$box xMax] + [$die xMax]) / 2 }] $y]
    }
  }
  return [list $x $y]
}

# Every stage repairs setup with the functional constraints alone, where test_mbist is 0: the tree stage of the top at
# the RTL of C-43 left the BIST start registers 51.6 ps short at SS in mbist, behind a command register with a weak
# drive, which a session in mbist at SS mended with seven resized cells. So each mode of ECO_SETUP_MODES gets its setup
# repair on the routed wires here, in a session of its own (flow/top/mode_setup.tcl).
proc level_eco_edits {} {
  set edits [expr { [buffer_bare_ports] + [level_clock_repair] }]
  foreach mode $::env(ECO_SETUP_MODES) {
    puts "eco: [repair_mode_setup $mode [lindex $::env(CTS_CORNERS) 0] extracted $::env(ECO_SETUP_MARGIN_PS)] cells\
      resized for setup in $mode"
  }
  return $edits
}

# Pins without access point. The router works out pin access when it first routes in a session, and on the clean
# build's top it stopped the eco's first round on two scan flops' SE pins that legalization had left without an access
# point (DRT-1231), which no retry in that session got past (C-42). So before each reroute the router's pin access runs
# on the placement in a session of its own, and every cell with a signal pin left without an access point moves along
# its row to the nearest free place, its nets losing their wires, until no such pin is left.
# That check found every pin with an access point on the top at the RTL of C-43, yet the first round stopped again on
# part_bist_program[94]'s SE pin, which reaches 3 dbu past a clip boundary of the router's second walk with its access
# point on the other side. A copy of the eco that first moved that cell three rows up routed its first round clean
# (runs/closure_top_reset_race.rst). So the cells of ECO_MOVE_CELLS, named as the database holds them, move before the
# first round to the nearest free place one to six rows up or down, within 128 sites: on the top of
# runs/closure_top_relayout.rst the eco's first pass left no free place within three rows and 64 sites.
proc check_pin_access { round } {
  set block [ord::get_db_block]
  set last $::env(STAGE_DIR)/eco_drc_[expr { $round - 1 }].rpt
  if { $round > 1 && [file exists $last] } {
    move_violation_cells $last
  }
  if { $round == 1 } {
    foreach name [split [string trim $::env(ECO_MOVE_CELLS)]] {
      if { $name eq "" } {
        continue
      }
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        error "eco: ECO_MOVE_CELLS names $name, which the design does not hold"
      }
      move_to_free_site $inst {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} 128
    }
  }
  for { set pass 1 } { 1 } { incr pass } {
    set db $::env(STAGE_DIR)/access_$round.odb
    set report $::env(STAGE_DIR)/access_${round}_$pass.rpt
    write_db $db
    exec env ACCESS_DB=$db ACCESS_REPORT=$report ACCESS_LAYERS=$::detailed_layers openroad -exit -no_init -no_splash \
      -threads $::env(THREADS) -log $::env(STAGE_DIR)/access_${round}_$pass.log \
      $::env(FLOW_ROOT)/$::env(ECO_ACCESS_SCRIPT) >& /dev/null
    file delete $db
    set file [open $report]
    set names {}
    foreach line [split [read $file] \n] {
      if { $line ne "" } {
        lappend names [string range $line 0 [expr { [string last " " $line] - 1 }]]
      }
    }
    close $file
    set names [lsort -unique $names]
    puts "eco: round $round, pin access $pass: [llength $names] cells with a signal pin without access point\
      [join [lrange $names 0 4] {, }]"
    if { [llength $names] == 0 } {
      return
    }
    if { $pass > $::env(ECO_ACCESS_MOVES) } {
      error "eco: pins without access point after $::env(ECO_ACCESS_MOVES) moves, see $report"
    }
    foreach name $names {
      move_to_free_site [$block findInst $name] {0} 16
    }
  }
}

# Cells at the violations that a reroute left. On the top at the current RTL the eco's first reroute left 14 violations,
# 13 of them in the mouth of the gap between the two table macros (x 67.6 to 79.7 um, y 807.7 to 816.0 um, between
# two pairs of M7 straps 11.1 um apart), on M2 (end of line) and on M3 against the via stacks that join the M2 rails to
# those straps, where placement packs the sites at up to 100%; two further rounds on the nets of those violations left
# the same 14 (runs/closure_top_relayout.rst). The pins stay where they are in such a round, so the router meets the
# same crowd again. So before a round that reroutes what the last round left, every movable core cell within
# ECO_VIOLATION_REACH_UM of a violation moves to the nearest free place one to six rows away, up to 128 sites to
# either side, and its nets lose their wires; a cell with no such place is named and stays.
proc move_violation_cells { report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round($::env(ECO_VIOLATION_REACH_UM) * $dbu) }]
  set boxes {}
  set markers 0
  set handle [open $report]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^violation type:} $line] } {
      incr markers
    } elseif { [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> \
                  x0 y0 x1 y1] } {
      lappend boxes [list [expr { round($x0 * $dbu) - $reach }] [expr { round($y0 * $dbu) - $reach }] \
        [expr { round($x1 * $dbu) + $reach }] [expr { round($y1 * $dbu) + $reach }]]
    }
  }
  close $handle
  if { [llength $boxes] != $markers } {
    error "eco: $report holds $markers violations and [llength $boxes] boxes"
  }
  if { $markers == 0 } {
    return 0
  }
  set moving {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker left bottom right top
      if { [$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom } {
        lappend moving $inst
        break
      }
    }
  }
  set moved 0
  foreach inst $moving {
    if { [catch { move_to_free_site $inst {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} 128 } message] } {
      puts "eco: [$inst getName] at a violation stays: $message"
      continue
    }
    incr moved
  }
  puts "eco: $markers violations of the last round, $moved of [llength $moving] cells within\
    $::env(ECO_VIOLATION_REACH_UM) um of them moved"
  return $moved
}

# The nearest free place in the rows the given number of rows away (0: the cell's own row), tried in that order, up
# to reach sites to either side; the cell takes the row's orientation, and its nets lose their wires.
proc move_to_free_site { inst offsets reach } {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x0 y0
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set rows [$block getRows]
  set site [tcl::mathfunc::max {*}[lmap row $rows { [$row getSite] getWidth }]]
  set span [tcl::mathfunc::max {*}[lmap offset $offsets { expr { abs($offset) } }]]
  set low_x [expr { $x0 - $reach * $site }]
  set high_x [expr { $x0 + $width + $reach * $site }]
  set low_y [expr { $y0 - $span * $height }]
  set high_y [expr { $y0 + ($span + 1) * $height }]
  set taken {}
  foreach box [concat [lmap other [$block getInsts] { if { $other eq $inst } continue; $other getBBox }] \
      [lmap blockage [$block getBlockages] { $blockage getBBox }]] {
    if { [$box xMax] > $low_x && [$box xMin] < $high_x && [$box yMax] > $low_y && [$box yMin] < $high_y } {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach offset $offsets {
    set y [expr { $y0 + $offset * $height }]
    foreach row $rows {
      set row_box [$row getBBox]
      if { [$row_box yMin] != $y || [$row_box xMin] > $x0 || [$row_box xMax] < $x0 } {
        continue
      }
      set site [[$row getSite] getWidth]
      for { set step [expr { $offset == 0 }] } { $step <= $reach } { incr step } {
        foreach sign {1 -1} {
          set x [expr { $x0 + $sign * $step * $site }]
          if { $x < [$row_box xMin] || $x + $width > [$row_box xMax] } {
            continue
          }
          set free 1
          foreach box $taken {
            lassign $box left bottom right top
            if { $left < $x + $width && $right > $x && $bottom < $y + $height && $top > $y } {
              set free 0
              break
            }
          }
          if { $free } {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            foreach iterm [$inst getITerms] {
              set net [$iterm getNet]
              if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
                odb::dbWire_destroy [$net getWire]
              }
            }
            puts "eco: [$inst getName] moved $offset rows and [expr { $sign * $step }] sites"
            return
          }
        }
      }
    }
  }
  error "eco: no free place for [$inst getName] within $reach sites in rows $offsets away"
}

source $::env(FLOW_ROOT)/flow/common/eco.tcl
