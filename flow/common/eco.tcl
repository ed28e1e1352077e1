source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/corners common/macro_clock

# setup at the slow corner, hold at both; the top's eco script opens the top with its partitions' views and then
# sources this one
if { $::env(LEVEL) eq "part" } {
  # Liberty views beside the kit's for the fast-corner hold sessions: the top gives its partition's
  set eco_views {}
  set eco_slow_views {}
  source $::env(FLOW_ROOT)/flow/part/stage.tcl
  open_routed_part
}
kit_estimates
set reports $::env(STAGE_DIR)
set block [ord::get_db_block]

# Layers. At the top the global router's range ends on an empty layer above the top routing layer, as in the top's
# route stage, so that the top layer stays open over the partitions; detailed routing stops below it.
set detailed_layers [list -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)]
set global_layers $detailed_layers
set global_options {}
if { $::env(LEVEL) eq "top" } {
  set global_layers [list -signal [lindex [split $::env(ROUTE_LAYERS) -] 0]-$::env(ROUTE_EMPTY_LAYER) \
    -clock [lindex [split $::env(ROUTE_CLOCK_LAYERS) -] 0]-$::env(ROUTE_EMPTY_LAYER)]
  set global_options [list -allow_congestion -congestion_iterations $::env(ROUTE_GLOBAL_ITERATIONS)]
}
set_routing_layers {*}$global_layers
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if { $::env(LEVEL) eq "top" } {
  set_global_routing_layer_adjustment $::env(ROUTE_EMPTY_LAYER) 1.0
}

# Extraction rewrites the wires it reads (the router's patches are lost), and the router then sees violations on
# every routed net, so the wires are extracted from a saved database in a session of its own.
proc extract_wires { odb spef } {
  set script $::env(STAGE_DIR)/extract.tcl
  set handle [open $script w]
  puts $handle "source $::env(FLOW_ROOT)/flow/common/corners.tcl"
  puts $handle "read_db $odb"
  puts $handle "extract_routed $spef"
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

# Detailed route of the nets without wires, in single steps. Stock detailed_route, with some nets routed, walks every
# clip of the die three times, the first two at full cost, however few nets changed. Here the first step walks the die
# once routing only the nets without wires, with marker costs and eight maze passes from the start, and the second
# walks it once more to repair at stock cost, shifted by half a clip; the stock repair steps follow only if violations
# remain, each cost level over the clip's seven offsets, with every net of a violation's clip ripped up between levels.
# The two walks use clips of 14 gcells, twice the stock size. The router holds a quarter of the die's clips at a time,
# and at 7 gcells the partition's first walk passed 15 GB at a fifth of the way, whatever the thread count; at 14 it
# peaked at 6.6 GB, and the two walks took 57 and 38 minutes of processor time for 554 changed nets, against 233 for
# stock detailed_route.
proc route_nets_without_wires { round } {
  detailed_route -single_step_dr -output_drc $::env(STAGE_DIR)/eco_drc_$round.rpt \
    -output_maze $::env(STAGE_DIR)/maze_$round.log -verbose 1
  drt::step_dr 14 0 8 8 32 8 0.95 3 1
  drt::step_dr 14 -7 8 8 32 16 0.95 0 0
  set steps 2
  foreach {maze drc marker fixed decay clip} {
     8  1  1   2 0.95  0
     8  2  1   3 0.95  7
     8  4  1  10 0.95  5
     8  8  2  50 0.95  3
     8 16  4  50 0.95  3
    16 16  4 100 0.99  3
    32 32  8 100 0.999 3
    64 64 16 100 0.999 0
  } {
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
      if { [drt::detailed_route_num_drvs] == 0 || $steps >= $::env(ROUTE_ITERATIONS) } {
        break
      }
      drt::step_dr 7 $offset $maze [expr { 8 * $drc }] [expr { 32 * $marker }] [expr { 8 * $fixed }] $decay 0 0
      incr steps
    }
    if { [drt::detailed_route_num_drvs] == 0 || $steps >= $::env(ROUTE_ITERATIONS) } {
      break
    }
    if { $clip > 0 } {
      drt::step_dr $clip -2 8 8 32 [expr { 8 * $fixed }] $decay 1 0
      incr steps
    }
  }
  drt::step_end
  set ::route_steps $steps
  return $steps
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
  set started [clock seconds]
  # a level's own check of the placement, where its eco script gives one
  if { [llength [info procs check_pin_access]] > 0 } {
    check_pin_access $round
  }
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_$round.rpt {*}$::global_options
  set_routing_layers {*}$::detailed_layers
  # The router can stop on a pin without an access point (DRT-1231) on a net that the repair did not touch, once
  # legalization has moved a cell beside it; the top's eco stopped so four minutes into its first walk. Such a net's
  # wires are destroyed too, and the nets without wires are routed again, a few times at most.
  for { set attempt 1 } { 1 } { incr attempt } {
    set text {}
    set failed [catch { tee -variable text [list route_nets_without_wires $round] } result]
    if { !$failed } {
      set steps $::route_steps
      break
    }
    set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not} "$text\n$result"]]
    if { [llength $pins] == 0 || $attempt > $::env(ECO_ACCESS_RETRIES) } {
      error "eco: detailed route failed: $result"
    }
    catch { drt::step_end }
    set nets {}
    foreach {match} $pins {
      # the router prints the name as the database holds it, brackets escaped
      regexp {Pin (\S+) does not} $match -> name
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
      if { $inst eq "NULL" } {
        set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr { $slash - 1 }]]]]
      }
      set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr { $slash + 1 }] end]] }]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        error "eco: detailed route failed on a pin without access point that names no connected pin: $name"
      }
      set net [$iterm getNet]
      lappend nets [$net getName]
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    # The stopped attempt leaves the round's nets with the wires that its walks had written, violations and all, and
    # the next attempt's walks route only nets without wires: on the clean build's top the first round's retry kept
    # 657 violations through 64 repair steps (C-42, runs/closure_clean_signoff.rst). So every net of the round loses
    # its wires again too.
    foreach name $names {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "flow: handled DRT-1231"
    puts "eco: round $round, attempt $attempt stopped on pins without access point; wires of [join $nets {, }] and of\
      the round's [llength $names] nets destroyed"
  }
  set_routing_layers {*}$::global_layers
  set violations [drt::detailed_route_num_drvs]
  puts [format "eco: round %d routed in %.1f min, %d steps, %d violations" $round \
    [expr { ([clock seconds] - $started) / 60.0 }] $steps $violations]
  return $violations
}

# legalisation after a repair, given each instance's master before it
proc legalise_changes { masters } {
  set block [ord::get_db_block]
  # Only new and resized cells and their near neighbours may move: a cell moved under the routed wires of other nets
  # shorts them all, and every moved cell's nets are rerouted. With every unchanged cell locked, three wire buffers
  # of the slew repair found no room among the macro columns (DPL-0036).
  # A radius of 0 frees every cell, as legalization at the route stage does.
  # Where the cells free within the radius still leave some cell no room (two registers at the east edge of a rebuilt
  # partition, DPL-0036 again), legalization is tried again with the cells within twice, then four times the radius of
  # each cell that it could not place freed as well. Freeing every cell within twice the radius instead changed 2,283
  # nets, whose rerouting cost 70 ps of setup on the grant path.
  if { $::env(LEVEL) eq "top" } {
    puts "eco: [clear_strips $::residents] cells moved out of the side strips"
  }
  set radius_um $::env(ECO_FREE_RADIUS_UM)
  set locked [lock_unchanged $masters $radius_um]
  for { set attempt 1 } { 1 } { incr attempt } {
    set failed [catch { tee -variable text detailed_placement } message]
    if { !$failed } {
      break
    }
    if { ![regexp {DPL-0036} $message] || [llength $locked] == 0 } {
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      error "eco: legalization failed: $message"
    }
    set unplaced [lmap {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $text] { set name }]
    puts "flow: handled DPL-0036"
    set margin [expr { $attempt < 3 ? (2 ** $attempt) * $radius_um : 0 }]
    puts "eco: legalization left [llength $unplaced] cells unplaced ([join [lrange $unplaced 0 4] {, }]);\
      [expr { $margin > 0 ? "cells within $margin um of them freed" : "every cell freed" }]"
    set locked [unlock_near $locked $unplaced $margin]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# Sets PLACED the cells of locked that stand within margin_um of any of the instances named, or all of them with a
# margin of 0 or no instance named; returns the cells still locked.
proc unlock_near { locked names margin_um } {
  set block [ord::get_db_block]
  set boxes {}
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      lappend boxes [$inst getBBox]
    }
  }
  if { $margin_um == 0 || [llength $boxes] == 0 } {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    return {}
  }
  set margin [expr { round($margin_um * [$block getDbUnitsPerMicron]) }]
  set still {}
  foreach inst $locked {
    lassign [$inst getLocation] x y
    set near 0
    foreach box $boxes {
      if { $x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin
           && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin } {
        set near 1
        break
      }
    }
    if { $near } {
      $inst setPlacementStatus PLACED
    } else {
      lappend still $inst
    }
  }
  return $still
}

# Locks every placed cell that is unchanged (same name and master) and has no new or resized cell within radius_um
# (by squares of that size), and every unchanged cell of the clock tree wherever it stands; returns the cells locked.
# A radius of 0 locks none but the clock tree's cells. A clock buffer moved by legalization has its branch net
# rerouted: in a rebuilt partition's eco one such reroute added 8.5 fF to a branch and 39 ps to the leaf behind it,
# and setup fell from +19.7 to -27.7 ps on the permute stage's registers there.
proc lock_unchanged { masters radius_um } {
  set block [ord::get_db_block]
  set radius [expr { round($radius_um * [$block getDbUnitsPerMicron]) }]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]
         || [dict get $masters $name] ne [[$inst getMaster] getName] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        break
      }
    }
  }
  if { $radius == 0 } {
    return $locked
  }
  set near {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
      lassign [$inst getLocation] x y
      dict set near [expr { $x / $radius }],[expr { $y / $radius }] 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]
         || [dict get $masters $name] ne [[$inst getMaster] getName] } {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr { $x / $radius }]
    set row [expr { $y / $radius }]
    set free 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if { [dict exists $near [expr { $column + $dx }],[expr { $row + $dy }]] } {
          set free 1
        }
      }
    }
    if { !$free } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# nets whose pins, masters or places differ from the signatures given
proc changed_nets { before } {
  set changed {}
  dict for {name pins} [net_signatures] {
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      lappend changed $name
    }
  }
  return $changed
}

# the masters of every instance, by name
proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Reroute the nets given, in an incremental global route that the caller started, with rounds on the nets of what is
# left; returns the last round's number, and stops the stage on violations left after the last round.
proc route_changes { nets round } {
  set violations [reroute $nets $round]
  set first $round
  while { $violations > 0 && $round - $first + 1 < $::env(ECO_ROUTE_ROUNDS) } {
    set nets [violation_nets $::env(STAGE_DIR)/eco_drc_$round.rpt]
    incr round
    if { [llength $nets] == 0 } {
      break
    }
    global_route -start_incremental
    set violations [reroute $nets $round]
  }
  global_connect
  if { $violations > 0 } {
    write_db [file rootname $::env(STAGE_OUTPUT)].violations.odb
    error "$violations routing violations after round $round, see $::env(STAGE_DIR)/eco_drc_$round.rpt"
  }
  return $round
}

# A buffer that still drives a pin over the slew limit on the extracted wires becomes the stronger ECO_SLEW_BUFFER.
# repair_design judges the nets it would buffer on its own estimate, and left _37423_/B at 335 ps against 320 on the
# rebuilt partition, behind a BUFx2 with 61 um of wire. A net behind a logic gate gets an ECO_SLEW_BUFFER beside the
# gate, which then drives that buffer alone: repair_design had left hold17047/A at 335 ps and the OAI21x1 driving it
# at 330 ps in the eco of the partition's input hold trial. A net that reaches a port is left to the sign-off.
proc strengthen_slew_drivers { check } {
  set report $::env(STAGE_DIR)/slew_$check.rpt
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set done {}
  set inserted 0
  foreach line $lines {
    if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      puts "eco: slew at $name, which is no instance pin, left"
      continue
    }
    set net [get_nets -of_objects $pin]
    if { [dict exists $done [get_full_name $net]] } {
      continue
    }
    dict set done [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      puts "eco: slew at $name, whose net has no single driver pin, left"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_lib_cells -of_objects $inst]
    if { [get_name $cell] eq $::env(ECO_SLEW_BUFFER) } {
      puts "eco: slew at $name behind [get_full_name $inst] ([get_name $cell]) left"
      continue
    }
    if { [get_property $cell is_buffer] } {
      puts "eco: slew at $name, [get_full_name $inst] from [get_name $cell] to $::env(ECO_SLEW_BUFFER)"
      replace_cell $inst $::env(ECO_SLEW_BUFFER)
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if { [llength [get_ports -quiet -of_objects $net]] > 0 || [llength $loads] == 0 } {
      puts "eco: slew at $name behind [get_full_name $inst] ([get_name $cell]), whose net reaches a port, left"
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    if { !$found } {
      lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    }
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $loads -location [list [microns $x] [microns $y]] \
      -buffer_name eco_slew_${check}_$inserted -net_name eco_slew_net_${check}_$inserted
    incr inserted
    puts "eco: slew at $name, $::env(ECO_SLEW_BUFFER) behind [get_full_name $inst] ([get_name $cell]) for\
      [llength $loads] loads"
  }
}

# Each pin over the slew limit on the extracted wires gets a buffer halfway between it and its net's driver. At the top
# the slowest pins lie at the end of wires from one channel to the next, some 200 um down a side strip on M3 (0.65 ns
# behind a BUFx12, 0.83 ns behind an INVx2, at SS), where no sizing of the driver serves; the route stage's repair on
# global route parasitics had not seen them. Returns the number of buffers.
proc split_slow_wires { report } {
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set pins {}
  foreach line $lines {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      dict set pins $name 1
    }
  }
  set inserted 0
  foreach name [dict keys $pins] {
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      puts "eco: slew at $name, which is no instance pin, left"
      continue
    }
    # a driver's own pin is over the limit with its loads, which get the buffers
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      puts "eco: slew at $name, whose net has no single driver pin, left"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x1 y1
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found_driver x0 y0
    if { !$found || !$found_driver } {
      puts "eco: slew at $name, whose pins have no place, left"
      continue
    }
    set x [expr { ($x0 + $x1) / 2 }]
    set y [expr { ($y0 + $y1) / 2 }]
    # a level may move the place off a block, to where the wire runs
    if { [llength [info procs level_buffer_place]] > 0 } {
      lassign [level_buffer_place $x $y] x y
    }
    set buffer [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $pin \
      -location [list [microns $x] [microns $y]] -buffer_name eco_slew_$inserted -net_name eco_slew_net_$inserted]
    # at the top a buffer in a side strip stays there (clear_strips leaves the cells of residents)
    if { [info exists ::residents] } {
      dict set ::residents [sta::sta_to_db_inst $buffer] 1
    }
    puts [format "eco: slew at %s, %.0f um from %s, buffer halfway" $name \
      [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron]) }] [get_full_name $driver]]
    incr inserted
  }
  return $inserted
}

# Buffers in series on a slow path, each driving only the next, add delay and no drive. The partition's worst path
# (simd_wb_grant to the write-back assembly registers) ran through three BUFx3 in a row, 70 ps at SS, with 94 ps of
# hold at FF through them, after repair_timing had left them (runs/closure_part_input_hold.rst); removing two of them
# gave that path 36 ps in a trial session. On the worst path of each endpoint under the margin at the given corner, a
# buffer that another buffer drives alone is removed where the hold slack at its output, the worst over the corners,
# is at least hold_ps. Returns the number removed.
proc remove_buffer_chains { corner margin_ps hold_ps } {
  # the paths' output pins first: a slack query updates the timing and frees the paths found
  set outputs {}
  foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin_ps] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { ![get_property $pin is_port] && [get_property $pin direction] eq "output" } {
        dict set outputs [get_full_name $pin] 1
      }
    }
  }
  set names {}
  foreach pin_name [dict keys $outputs] {
    set pin [get_pins $pin_name]
    set inst [get_cells -of_objects $pin]
    if { ![get_property [get_lib_cells -of_objects $inst] is_buffer] } {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    if { [llength $net] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1
         || [llength [get_ports -quiet -of_objects $net]] > 0 } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 || ![get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_buffer] } {
      continue
    }
    set hold [get_property $pin slack_min]
    if { $hold >= $hold_ps } {
      dict set names [get_full_name $inst] $hold
    }
  }
  # remove_buffers with no names would remove every buffer. The wires of the nets on either side go first: with them,
  # the incremental global route stopped on the merged net (GRT-0703, no segment reaches the pin).
  if { [dict size $names] > 0 } {
    set block [ord::get_db_block]
    dict for {name hold} $names {
      puts [format "eco: buffer %s removed from a chain, hold %.1f ps at its output" $name $hold]
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    remove_buffers {*}[dict keys $names]
  }
  return [dict size $names]
}

# timing on the routed wires
set spef $reports/routed.spef
extract_wires $::env(UPSTREAM) $spef
set slacks [worst_slacks "routed"]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/setup_routed.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $reports/hold_routed.rpt

# the router's last violations, with the nets around them
set drc_nets [violation_nets [file dirname $::env(UPSTREAM)]/route_drc.rpt]
puts "eco: [llength $drc_nets] nets in the router's violations"

# hold counts as missed below the session's own offset from the sign-off's one-corner timing
proc missed { slacks } {
  dict for {corner pair} $slacks {
    if { [lindex $pair 0] < 0 || [lindex $pair 1] < $::env(ECO_HOLD_OFFSET_PS) } {
      return 1
    }
  }
  return 0
}

# Repair on the extracted wires, reroute every net that the repair changed or moved, and extract again. A net that the
# repair creates has no parasitics until it is routed, so the repair sees it light; the next pass repairs what that
# left.
# The first pass also mends the tree on the routed wires where a level asks for it: registers hung on branch nets, and
# port registers clocked earlier than the window, which the tree's placement estimates do not show.
set round 0
set pass 1
set clock_repair [expr { $::env(ECO_PORT_WINDOW_PS) > 0 || $::env(ECO_LEAF_REACH_UM) > 0 }]
while { 1 } {
  set missed [missed $slacks]
  if { !$missed && !$clock_repair && [llength $drc_nets] == 0 } {
    break
  }
  incr round
  # Buffer chains go ahead of the incremental global route, which stopped on a net that remove_buffers had merged
  # (GRT-0703); the merged nets count as changed, and the global route gives them guides.
  set unchained 0
  if { $missed && $::env(ECO_UNCHAIN_HOLD_PS) > 0 } {
    set before [net_signatures]
    set masters [instance_masters]
    set unchained 1
    puts "eco: [remove_buffer_chains [lindex $::env(CTS_CORNERS) 0] $::env(ECO_SETUP_MARGIN_PS)\
      $::env(ECO_UNCHAIN_HOLD_PS)] buffers removed from chains"
  }
  global_route -start_incremental
  if { $missed || $clock_repair } {
    if { !$unchained } {
      set before [net_signatures]
      set masters [instance_masters]
    }
    if { $clock_repair } {
      set clock_repair 0
      set edits [buffer_branch_registers [[ord::get_db] findMaster $::env(ECO_CLOCK_LEAF_BUFFER)] eco_register]
      if { $::env(ECO_LEAF_REACH_UM) > 0 } {
        incr edits [buffer_far_sinks $::env(ECO_LEAF_REACH_UM) $::env(CTS_CLUSTER_DIAMETER_UM) \
          [[ord::get_db] findMaster $::env(ECO_CLOCK_LEAF_BUFFER)] eco_clock]
      }
      # a level's own edits, where its eco script gives them
      if { [llength [info procs level_eco_edits]] > 0 } {
        incr edits [level_eco_edits]
      }
      if { $::env(ECO_PORT_WINDOW_PS) > 0 } {
        incr edits [delay_early_port_registers [lindex $::env(CTS_CORNERS) 0] $::env(ECO_PORT_WINDOW_PS) \
          [[ord::get_db] findMaster $::env(ECO_CLOCK_DELAY_BUFFER)] eco_port]
      }
      puts "eco: $edits clock buffers inserted"
    }
    if { $::env(ECO_SLEW_SPLIT) } {
      puts "eco: [split_slow_wires $reports/slew_split_$pass.rpt] buffers halfway along wires over the slew limit"
    }
    # Slew first, where a level asks for it, with a margin for the wires still to be routed. At the top, setup repair
    # sizes and swaps cells only: rebuffering builds a net's tree from its global route, which the session has only
    # from the guides in the database, and there it stopped with RSZ-0074 on a net whose guides reached one of its
    # four pins. The partition buffers too, since its long fanout nets (the feed data's hold enable) need it.
    if { $missed && $::env(ECO_SLEW_MARGIN_PCT) > 0 } {
      repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
    }
    if { $missed } {
      set buffering [expr { $::env(ECO_SETUP_BUFFERING) ? {} : {-skip_buffering} }]
      if { !$::env(ECO_SETUP_CLONING) } {
        lappend buffering -skip_gate_cloning
      }
      repair_timing -setup {*}$buffering -setup_margin $::env(ECO_SETUP_MARGIN_PS)
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
    }

    legalise_changes $masters
    set changed [changed_nets $before]
    puts "eco: pass $pass, the repair changed [llength $changed] nets"
    set drc_nets [lsort -unique [concat $drc_nets $changed]]
  }
  if { [llength $drc_nets] == 0 } {
    global_route -end_incremental {*}$global_options
    break
  }
  set round [route_changes $drc_nets $round]
  set drc_nets {}

  # timing after the pass
  write_db $::env(STAGE_OUTPUT)
  set spef $reports/eco_$pass.spef
  extract_wires $::env(STAGE_OUTPUT) $spef
  set slacks [worst_slacks "after pass $pass"]
  if { $pass >= $::env(ECO_TIMING_PASSES) } {
    break
  }
  incr pass
}
write_db $::env(STAGE_OUTPUT)

# A level's own edits on the wires of the last reroute, where its eco script gives them, with a reroute round of their
# own ahead of the fast-corner hold check, which then times them.
if { [llength [info procs level_rerouted_edits]] > 0 } {
  global_route -start_incremental
  set before [net_signatures]
  set masters [instance_masters]
  set edits [level_rerouted_edits]
  set changed {}
  if { $edits > 0 } {
    legalise_changes $masters
    set changed [changed_nets $before]
  }
  puts "eco: $edits edits on the rerouted wires changed [llength $changed] nets"
  if { [llength $changed] > 0 } {
    incr round
    set round [route_changes $changed $round]
    write_db $::env(STAGE_OUTPUT)
    set spef $reports/eco_rerouted.spef
    extract_wires $::env(STAGE_OUTPUT) $spef
    set slacks [worst_slacks "after the edits on the rerouted wires"]
  } else {
    global_route -end_incremental {*}$global_options
  }
}

# Hold at the fast corner in each mode, timed as the sign-off times it, one corner and one mode a session: this
# session, with both corners loaded, read FF hold +8.2 ps on three input ports where the sign-off read -5.2 ps
# (runs/closure_part_rebuild.rst), since the port budgets' reference register is chosen for both corners at once. An
# endpoint under the margin gets delay buffers on its own pin, as many as the step per buffer asks, or fewer down to
# those that bring its hold to zero, where its setup at the slow corner (one mode a session, as for hold) pays for
# them; the rest stay, and the sign-off judges them.
set fast [lindex $::env(CTS_CORNERS) end]
set slow [lindex $::env(CTS_CORNERS) 0]
# The last check only reports what is left.
for { set check 1 } { 1 } { incr check } {
  set ends [corner_hold_endpoints $fast $::env(ECO_FAST_HOLD_MODES) $::env(STAGE_OUTPUT) $spef \
    $::env(ECO_FAST_HOLD_MARGIN_PS) $::eco_views]
  set margins [dict map {name slack} $ends { expr { $::env(ECO_FAST_HOLD_MARGIN_PS) } }]
  # a level's endpoints with a margin of their own, each with its worst slack and the larger margin
  if { [llength [info procs level_hold_endpoints]] > 0 } {
    dict for {name item} [level_hold_endpoints $fast $spef] {
      lassign $item slack margin
      if { [dict exists $ends $name] } {
        set slack [expr { min($slack, [dict get $ends $name]) }]
        set margin [expr { max($margin, [dict get $margins $name]) }]
      }
      dict set ends $name $slack
      dict set margins $name $margin
    }
  }
  # a level that repairs slew, by sizing or by splitting wires, counts what the last reroute left
  set slews [expr { $::env(ECO_SLEW_MARGIN_PCT) > 0 || $::env(ECO_SLEW_SPLIT) ? [sta::max_slew_violation_count] : 0 }]
  puts "eco: fast-corner hold check $check, [dict size $ends] endpoints under $::env(ECO_FAST_HOLD_MARGIN_PS) ps,\
    $slews pins over the slew limit"
  if { [dict size $ends] == 0 && $slews == 0 } {
    break
  }
  if { $check > $::env(ECO_FAST_HOLD_ROUNDS) } {
    dict for {name slack} $ends {
      puts [format "eco: %s hold %.1f ps at %s left after the last round" $name $slack $fast]
    }
    break
  }
  incr round
  global_route -start_incremental
  set before [net_signatures]
  set masters [instance_masters]
  # the slew that the last reroute left, where a level repairs slew
  # The top splits the wires again: its finish read two pins over the limit after the eco's last reroute, one of them
  # the input of a halfway buffer whose first half was still too slow (runs/closure_top_input_hold.rst).
  if { $slews > 0 && $::env(ECO_SLEW_SPLIT) } {
    puts "eco: [split_slow_wires $reports/slew_split_check_$check.rpt] buffers halfway along wires over the slew limit"
  }
  if { $slews > 0 && $::env(ECO_SLEW_MARGIN_PCT) > 0 } {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
    strengthen_slew_drivers $check
  }
  set inserted 0
  # Setup at the slow corner of those endpoints, one mode a session: the eco's own session, with both corners loaded,
  # read 16.4 ps at the top's u_part2/mc_feed_ready where a session at SS alone read 49.7 ps, and so left that pin's
  # hold (-3.2 ps) unrepaired (C-34).
  # An endpoint may be an output port (the top's apb_prdata and scan_out in shift and capture at FF), which the
  # sessions look up as pins only; its setup slack is this session's (both corners, the stage's mode), since the
  # ports' budgets leave them nanoseconds of setup.
  set pin_ends [lsearch -all -inline -not -exact [lmap name [dict keys $ends] {
    expr { [llength [get_ports -quiet $name]] == 1 && [llength [get_pins -quiet $name]] == 0 ? "" : $name }
  }] ""]
  set setups [corner_pin_slacks $slow $::env(ECO_FAST_HOLD_MODES) $::env(STAGE_OUTPUT) $spef setup $pin_ends \
    $::eco_slow_views]
  foreach name [dict keys $ends] {
    if { [lsearch -exact $pin_ends $name] < 0 } {
      set setup [get_property [get_ports $name] slack_max]
      # a port that this session's mode leaves unconstrained pays for any buffer
      dict set setups $name [expr { [string is double -strict $setup] ? $setup : 1e9 }]
    }
  }
  dict for {name slack} $ends {
    set pin [get_pins -quiet $name]
    set port [expr { [llength $pin] == 0 ? [get_ports -quiet $name] : {} }]
    if { [llength $port] == 1 } {
      set pin $port
    }
    if { [llength $pin] != 1 || ![dict exists $setups $name] } {
      error "fast-corner hold: no single pin or port $name, or no setup slack at $slow"
    }
    set cells [expr { int(ceil(([dict get $margins $name] - $slack) / $::env(ECO_FAST_HOLD_STEP_PS))) }]
    if { $cells <= 0 } {
      continue
    }
    set least [expr { max(1, int(ceil(-$slack / $::env(ECO_FAST_HOLD_STEP_PS)))) }]
    set setup [dict get $setups $name]
    while { $cells >= $least && $setup < $cells * $::env(ECO_FAST_HOLD_SETUP_COST_PS) + $::env(ECO_SETUP_MARGIN_PS) } {
      incr cells -1
    }
    if { $cells < $least } {
      puts [format "eco: %s hold %.1f ps at %s left, since setup %.1f ps at %s pays for no %d buffers" $name $slack \
        $fast $setup $slow $least]
      continue
    }
    # at the pin itself, which at the top may be a partition's, far from the block's origin, or at the port
    if { [llength $port] == 1 } {
      set box [[[ord::get_db_block] findBTerm $name] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    } else {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if { !$found } {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      }
    }
    for { set i 0 } { $i < $cells } { incr i } {
      insert_buffer -buffer_cell $::env(ECO_FAST_HOLD_BUFFER) -load_pins $pin -location [list [microns $x] [microns $y]] \
        -buffer_name eco_fast_hold_${check}_$inserted -net_name eco_fast_hold_net_${check}_$inserted
      incr inserted
    }
    puts [format "eco: %s hold %.1f ps at %s, setup %.1f ps, %d buffers" $name $slack $fast $setup $cells]
  }
  legalise_changes $masters
  set changed [changed_nets $before]
  puts "eco: fast-corner hold check $check inserted $inserted buffers and changed [llength $changed] nets"
  if { [llength $changed] == 0 } {
    global_route -end_incremental {*}$global_options
    break
  }
  set round [route_changes $changed $round]
  write_db $::env(STAGE_OUTPUT)
  set spef $reports/eco_hold_$check.spef
  extract_wires $::env(STAGE_OUTPUT) $spef
  set slacks [worst_slacks "after fast-corner hold check $check"]
}

if { [check_antennas -report_file $reports/antenna.rpt] > 0 } {
  error "antenna violations, see $reports/antenna.rpt"
}
puts "eco: no routing violations after $round rounds"
write_db $::env(STAGE_OUTPUT)

foreach corner $::env(CTS_CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_$corner.rpt
}
