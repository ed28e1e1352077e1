source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks common/top_scan top/common

open_top_checkpoint
read_top_constraints
# the partitions take M1 to M6 over most of the die, so a wire of the top that runs along the stack is on M7. Wires
# are estimated on the top's own layers, M7 north to south and M2, M4 and M6 east to west, in place of the kit's
# average, which fits blocks routed on the lower layers and makes a repeated wire along the stack about 1.7 times
# slower than it is on M7; the partition's timing model gives its pins no slew limit, so they are held to the kit's
# like every cell input
top_estimates

# No cell under the M7 strap pairs of the top strip between the outer edges of the two table macros, from the
# partitions' north edge to the die's top. Their via stacks join every M2 rail to M7 and cover M3 and M4 under each
# strap at every rail, so a cell there reaches its pins by M2 alone, and every wire between the top strip's logic and
# the spine passes the tables' gap and the strip below them. On the placement of the current RTL the bins of the
# gap's mouth were packed up to 100%, and the route stage's detailed routing ended its three hours with 141 of its 143
# violations at x = 67 to 68 um and 78 to 80 um there, under the gap's two strap pairs (67.3 to 68.8 um and 78.4 to
# 79.9 um), as had the 13 violations of the eco of runs/closure_top_relayout.rst. With those two pairs alone blocked,
# placement packed the bins beside the next pair east, below the east table, to 97%. Each pair gets a placement
# blockage PLACE_GAP_STRAP_MARGIN_UM wider on either side; the finish takes them out before the filler cells go in.
proc block_gap_straps {} {
  set block [ord::get_db_block]
  set margin [dbu $::env(PLACE_GAP_STRAP_MARGIN_UM)]
  set tables [lmap name {u_pattern_table.u_table_lo.u_macro u_pattern_table.u_table_hi.u_macro} {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "place: no table macro $name"
    }
    $inst getBBox
  }]
  set gap_low [tcl::mathfunc::min {*}[lmap box $tables { $box xMin }]]
  set gap_high [tcl::mathfunc::max {*}[lmap box $tables { $box xMax }]]
  set bottom [[[$block findInst u_part0] getBBox] yMax]
  set top [[$block getDieArea] yMax]
  # the straps' x spans across the tables, each tall enough to cross the strip
  set spans {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M7" || [$wire yMax] < $top - 1000 || [$wire yMin] > $bottom } {
          continue
        }
        if { [$wire xMax] > $gap_low && [$wire xMin] < $gap_high } {
          dict set spans [list [$wire xMin] [$wire xMax]] 1
        }
      }
    }
  }
  # neighbouring straps closer than a strap's width make one pair
  set pairs {}
  foreach span [lsort -integer -index 0 [dict keys $spans]] {
    lassign $span low high
    if { [llength $pairs] > 0 && $low - [lindex $pairs end 1] < $high - $low } {
      lset pairs end 1 [expr { max([lindex $pairs end 1], $high) }]
    } else {
      lappend pairs [list $low $high]
    }
  }
  if { [llength $pairs] == 0 } {
    error "place: no M7 strap across the table macros ([microns $gap_low] to [microns $gap_high] um)"
  }
  foreach pair $pairs {
    lassign $pair low high
    set blockage [odb::dbBlockage_create $block [expr { $low - $margin }] $bottom [expr { $high + $margin }] $top]
    puts [format "place: no cell under the strap pair at x %.3f to %.3f um across the tables" [microns $low] \
      [microns $high]]
  }
  return [llength $pairs]
}
block_gap_straps

# port buffers, placed by their pins in the side strips and the top strip
buffer_ports

# the buffers of the ports on the side edges below the top strip, each with its side and its port's height
proc side_port_buffers {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set strip_low [[[$block findInst u_part0] getBBox] yMax]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $net eq "NULL" || [$net isSpecial] || $port_y >= $strip_low } {
      continue
    }
    set west [expr { [$box xMax] < ([$die xMin] + [$die xMax]) / 2 }]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match {input[0-9]*} [$inst getName]] || [string match {output[0-9]*} [$inst getName]] } {
        lappend found $inst $west $port_y
      }
    }
  }
  return $found
}

# synthesis leaves one tie cell of each kind for the whole die, so each constant input gets its own beside it
foreach tie_cell $::env(PLACE_TIE_CELLS) {
  repair_tie_fanout [get_lib_pins -filter "direction == output" */$tie_cell/*]
}

# Timing-driven placement keeps none of the resizer's trial buffers. With them kept, the second reweighting of the
# nets aborted in the resizer's slack estimate (an index out of range in the timer) or the placement diverged, and the
# nets are repaired after legalisation in any case. Even so it diverged (GPL-0305) in two of four runs on one input, so
# PLACE_TIMING_DRIVEN can turn it off.
if { $::env(PLACE_TIMING_DRIVEN) } {
  global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)
} else {
  global_placement -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW)
}

# Each register group's registers belong between its partition and the one to the north, group 0's and the APB
# registers in the top strip, so that each group's clock tree spans one channel. Global placement drew the upward
# spine's capture registers down the side strips after their data, up to 250 um from their channel, and spread their
# groups' trees by 150 to 260 ps, so each register found outside its channel is moved into it at the same x before
# legalisation. Placed in regions instead, global placement aborted in the resizer's slack estimate, or legalisation
# had not ended after ten minutes. Registers that the floorplan fixed stay where they are.
set block [ord::get_db_block]
set die [$block getDieArea]
set bands {}
foreach mux $::env(SCAN_GROUP_MUXES) k {0 1 2 3} {
  set low [[[$block findInst u_part$k] getBBox] yMax]
  set high [expr { $k == 0 ? [$die yMax] : [[[$block findInst u_part[expr { $k - 1 }]] getBBox] yMin] }]
  dict set bands $mux [list $low $high]
}
dict set bands $::env(SCAN_APB_MUX) [dict get $bands [lindex $::env(SCAN_GROUP_MUXES) 0]]
set moved 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || [$inst getPlacementStatus] eq "FIRM" || [string match ICG* [[$inst getMaster] getName]]
       || [catch { clock_mux $clock } mux] } {
    continue
  }
  lassign [dict get $bands $mux] low high
  set high [expr { $high - [[$inst getMaster] getHeight] }]
  lassign [$inst getLocation] x y
  if { $y < $low || $y > $high } {
    $inst setLocation $x [expr { min(max($y, $low), $high) }]
    incr moved
  }
}
puts "place: $moved registers moved into their groups' channels"

# Port buffers of ports on the side edges that global placement drew up into the top strip go back beside their ports.
# In the clean build of runs/closure_clean_rebuild.rst 71 buffers of the 156 west ports beside partition 0's north end
# stood in the top strip (51 in the build before it), and their wires back down to partition 0's pins converged on the
# corner of the west strip, where the global route overflowed by 200 (C-38). They go back ahead of the second global
# placement and are held there with the registers, so that the logic is placed around them: in the build of the C-43
# RTL 615 of them went back only after it and filled the west strip beside partition 0, whose global route then
# overflowed by 9,579 there (C-45).
set strip_low [[[$block findInst u_part0] getBBox] yMax]
set returned 0
foreach {inst west port_y} [side_port_buffers] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if { $y + [$master getHeight] <= $strip_low } {
    continue
  }
  set x [expr { $west ? [$die xMin] : [$die xMax] - [$master getWidth] }]
  $inst setLocation $x [expr { min($port_y, $strip_low - [$master getHeight]) }]
  incr returned
}
puts "place: $returned port buffers of side ports moved from the top strip back beside their ports"

# The move leaves behind the logic that global placement put near each register's old place: a register moved to the
# top strip kept its output inverter 200 um south at the mouth of the channel below, so that a path between two
# registers of the top strip ran down the east strip and back, and the repair's repeaters on such wires filled the
# channel's mouth (the closure top's global route overflow). Global placement runs a second time with every register
# held where it now stands, so that the logic between them is placed for the registers' final positions. The
# registers are released again with the floorplan's fixed ones below.
if { $moved > 0 } {
  set held 0
  foreach inst [$block getInsts] {
    if { [$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  # legal first, since overlapping held cells overfill the strips' bins: held where global placement left them, the
  # repair after the second global placement inserted 25,833 repeaters on 3,907 long wires
  detailed_placement
  foreach {inst west port_y} [side_port_buffers] {
    $inst setPlacementStatus FIRM
  }
  set second_options [list -density $::env(PLACE_DENSITY)]
  if { !$::env(PLACE_SECOND_NESTEROV) } {
    lappend second_options -skip_nesterov_place
  }
  global_placement {*}$second_options
  foreach {inst west port_y} [side_port_buffers] {
    $inst setPlacementStatus PLACED
  }
  puts "place: the logic placed again around $held registers held in their channels"
}

# The clock muxes go to their channels now, where the clock tree holds them, so that the repair below buffers their
# select nets over the real distance. Left to global placement, they gathered in one channel, and the tree stage's
# move to the other channels left the test_mode nets 400 um long and unbuffered.
place_clock_muxes

# The handshake inputs (rd_valid, wb_grant, feed_ready) pass one gate of the top, with the partition's run flag,
# between the port and the partition's pin, and the partition's own budget leaves that gate a few ps. Global placement
# put it up to 100 um off the line between port and pin, nearer the run flag's register (mc2_feed_ready: 109 ps of top
# path against 32 ps left, after the clock tree), so each gate that a port buffer feeds and that drives a partition's
# input goes beside that pin, in the side strip, where it stays as a resident of the strip.
proc port_buffer_output { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0 } {
          return 1
        }
      }
    }
  }
  return 0
}
set gates 0
foreach k {0 1 2 3} {
  set box [[$block findInst u_part$k] getBBox]
  foreach iterm [[$block findInst u_part$k] getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set gate ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set gate [$other getInst]
      }
    }
    if { $gate eq "" || [[$gate getMaster] isBlock] || [$gate findITerm CLK] ne "NULL"
         || [[$gate getMaster] getType] ne "CORE" } {
      continue
    }
    set fed 0
    foreach input [$gate getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" && [port_buffer_output [$input getNet]] } {
        set fed 1
      }
    }
    if { !$fed } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set width [[$gate getMaster] getWidth]
    set x [expr { $pin_x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] : [$box xMin] - $width }]
    $gate setLocation $x $pin_y
    incr gates
  }
}
puts "place: $gates handshake gates moved beside their partitions' pins"

# what global placement leaves in the side strips stays there: the port buffers, the reset synchronizers and the
# gates on the handshake ports
set residents [strip_cells]
puts "place: [dict size $residents] cells in the side strips after global placement"

# the spine registers and the reset synchronizers, fixed in their channels and strips for global placement, may move
# again in legalisation
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}

# the spine, reset and scan nets run the length of the stack, so long wires get repeaters. The resizer puts repeaters
# on the straight line between the pins, often over a partition, and they are moved to a channel and legalised there,
# so every repair is followed by legalisation and done a second time on the legal positions. The test pins
# are constant in the functional constraints, and the resizer leaves a constant net alone, but their nets carry the
# timing of the test modes, so their case analysis is lifted for the repair and then set back to the functional 0
puts "place: [repair_on_legal_positions $residents] repeaters moved out of the side strips"

# timing repair keeps the repeaters, because it does not split again a long wire that it has joined by removing one
estimate_parasitics -placement
puts [format "place: before timing repair, worst setup slack %.1f ps, %d endpoints failing" \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [sta::endpoint_violation_count max]]
repair_timing -setup -skip_buffer_removal -setup_margin $::env(PLACE_SETUP_MARGIN_PS)
clear_strips $residents
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -setup_margin $::env(PLACE_SETUP_MARGIN_PS)
clear_strips $residents
detailed_placement
puts "place: [dict size [strip_cells]] cells in the side strips"
check_placed

# placed timing at the slow corner, ideal clocks
set reports $::env(STAGE_DIR)
report_placed_slack $reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 >> $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps, %d endpoints failing" \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::total_negative_slack_cmd max] }] \
  [sta::endpoint_violation_count max]]

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# every mode at every corner, ideal clocks
report_top_modes place placement $::env(STAGE_OUTPUT)

# pictures without the supply grid: the whole die, and the top strip with the north end of partition 0
set die [[ord::get_db_block] getDieArea]
set strip_bottom [[[[ord::get_db_block] findInst u_part0] getBBox] yMax]
set top_strip [list 0 [expr { [microns $strip_bottom] - 16 }] [microns [$die xMax]] [microns [$die yMax]]]
save_image -resolution 0.5 -display_option {{Nets/*} false} [file rootname $::env(STAGE_OUTPUT)].png
save_image -resolution 0.12 -area $top_strip -display_option {{Nets/*} false} \
  [file rootname $::env(STAGE_OUTPUT)].top_strip.png
