source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks common/pins top/common

read_physical_views
read_partition_views
read_libraries
read_verilog $::env(UPSTREAM)
link_design $::env(DESIGN)
read_top_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if { $site ne "NULL" } {
    break
  }
}

proc least_common_multiple { values } {
  set result [lindex $values 0]
  foreach value [lrange $values 1 end] {
    set a $result
    set b $value
    while { $b != 0 } {
      lassign [list $b [expr { $a % $b }]] a b
    }
    set result [expr { $result / $a * $value }]
  }
  return $result
}

# a partition's edge pins sit on its own tracks, so each partition's origin is a whole number of rows and of track
# pitches of its pin layers away from the top's origin
set quantum_y [least_common_multiple [concat [$site getHeight] [lmap name $::env(FLOORPLAN_TRACK_LAYERS) {
  [$tech findLayer $name] getPitch
}]]]
set north_pitch [[$tech findLayer $::env(FLOORPLAN_NORTH_PIN_LAYER)] getPitch]
set quantum_x [least_common_multiple [list [$site getWidth] $north_pitch]]
set row_height [$site getHeight]

# fixed die, whole sites by whole rows
set width [dbu $::env(FLOORPLAN_DIE_WIDTH_UM)]
set height [dbu $::env(FLOORPLAN_DIE_HEIGHT_UM)]
if { $width % [$site getWidth] != 0 || $height % $row_height != 0 } {
  error "die of $::env(FLOORPLAN_DIE_WIDTH_UM) x $::env(FLOORPLAN_DIE_HEIGHT_UM) um is not a whole number of\
    [microns [$site getWidth]] um sites by [microns $row_height] um rows"
}

# partitions stacked north to south from the south edge, the west strip at its setting and the top strip and east
# strip taking what the partitions leave of the die
set part_master [[ord::get_db] findMaster $::env(FLOORPLAN_PART_MASTER)]
set part_width [$part_master getWidth]
set part_height [$part_master getHeight]
set strip [expr { round([dbu $::env(FLOORPLAN_SIDE_STRIP_UM)] / double($quantum_x)) * $quantum_x }]
set period [expr { ($part_height + [dbu $::env(FLOORPLAN_CHANNEL_UM)]) / $quantum_y * $quantum_y }]
set channel [expr { $period - $part_height }]
if { $channel < [dbu $::env(FLOORPLAN_MIN_CHANNEL_UM)] } {
  error "channel of [microns $channel] um: a partition height of [microns $part_height] um leaves no channel of\
    $::env(FLOORPLAN_MIN_CHANNEL_UM) to $::env(FLOORPLAN_CHANNEL_UM) um on a [microns $quantum_y] um grid"
}
set east_strip [expr { $width - $part_width - $strip }]
set top_strip [expr { $height - 4 * $part_height - 3 * $channel }]
set least_top_strip [dbu $::env(FLOORPLAN_TOP_STRIP_UM)]
if { $east_strip < $strip || $top_strip < $least_top_strip } {
  error [format "partitions of %.3f x %.3f um do not fit the die of %.3f x %.3f um: they need %.3f x %.3f um with\
    side strips of %.3f um, channels of %.3f um and a top strip of %.3f um" [microns $part_width] \
    [microns $part_height] [microns $width] [microns $height] [microns [expr { $part_width + 2 * $strip }]] \
    [microns [expr { 4 * $part_height + 3 * $channel + $least_top_strip }]] [microns $strip] [microns $channel] \
    [microns $least_top_strip]]
}
puts [format "floorplan: partition %.3f x %.3f um, channels %.3f um, side strips %.3f and %.3f um, top strip %.3f um,\
  die %.3f x %.3f um" [microns $part_width] [microns $part_height] [microns $channel] [microns $strip] \
  [microns $east_strip] [microns $top_strip] [microns $width] [microns $height]]

initialize_floorplan -die_area [list 0 0 [microns $width] [microns $height]] \
  -core_area [list 0 0 [microns $width] [microns $height]] -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# the partitions reach the south edge, so the rows there and at the north edge give up one pair, which keeps the
# outermost rails and their vias inside the die
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < 2 * $row_height || [$box yMax] > $height - 2 * $row_height } {
    odb::dbRow_destroy $row
  }
}

for { set k 0 } { $k < 4 } { incr k } {
  set name u_part$k
  if { [$block findInst $name] eq "NULL" } {
    error "partition $name not found"
  }
  set part_y($k) [expr { (3 - $k) * $period }]
  place_macro -macro_name $name -location [list [microns $strip] [microns $part_y($k)]] -orientation R0 -exact
}

# pattern table in the top strip, both macros with their pins toward the sequencer in the middle
set strip_bottom [expr { 4 * $part_height + 3 * $channel }]
set tables [lsort [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(FLOORPLAN_TABLE_MASTER) } {
    continue
  }
  $inst getName
}]]
if { $tables ne {u_pattern_table.u_table_hi.u_macro u_pattern_table.u_table_lo.u_macro} } {
  error "expected the two pattern table macros, found: $tables"
}
set table_master [[ord::get_db] findMaster $::env(FLOORPLAN_TABLE_MASTER)]
set table_width [$table_master getWidth]
set table_height [$table_master getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
set table_y [expr { round(($strip_bottom + ($top_strip - $table_height) / 2.0) / $m4_pitch) * $m4_pitch }]
set gap [dbu $::env(FLOORPLAN_TABLE_GAP_UM)]
set site_width [$site getWidth]
set west_x [expr { round(($width / 2.0 - $gap / 2.0 - $table_width) / $site_width) * $site_width }]
set east_x [expr { round(($width / 2.0 + $gap / 2.0) / $site_width) * $site_width }]
place_macro -macro_name u_pattern_table.u_table_lo.u_macro -location [list [microns $west_x] [microns $table_y]] \
  -orientation MY -exact
place_macro -macro_name u_pattern_table.u_table_hi.u_macro -location [list [microns $east_x] [microns $table_y]] \
  -orientation R0 -exact
check_macros

# taps, with rows cut around the partitions and the table
set vt [string map {VT {}} [lindex $::env(VT_LIST) 0]]
set halo $::env(FLOORPLAN_MACRO_HALO_UM)
tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE_UM) -tapcell_master TAPCELL_ASAP7_75t_$vt \
  -endcap_master TAPCELL_ASAP7_75t_$vt -halo_width_x $halo -halo_width_y $halo

# each link port level with the partition pin that it feeds, on the same layer
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(simd|mc)(\d)_(.*)$} $name -> side k rest] } {
    continue
  }
  set mterm [$part_master findMTerm ${side}_$rest]
  if { $mterm eq "NULL" } {
    error "port $name has no partition pin ${side}_$rest"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$box getTechLayer]
  set layer_name [$layer getName]
  set pin_width [microns [$layer getWidth]]
  set depth [expr { max(4 * $pin_width, [$layer getArea] / $pin_width) }]
  set y [nearest_track $layer_name [microns [expr { $part_y($k) + ([$box yMin] + [$box yMax]) / 2 }]]]
  if { [$box xMin] < $part_width / 2 } {
    set x [expr { $depth / 2 }]
  } else {
    set x [expr { [microns $width] - $depth / 2 }]
  }
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $depth $pin_width]
  incr placed
}
puts "pins: $placed link ports level with their partition pins"

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# wave ops on the west of the top strip
set corner $::env(FLOORPLAN_PIN_CORNER_UM)
set wop_from [expr { [microns $strip_bottom] + $corner }]
place_edge_pins west [ports_matching wop_*] {M4 M6} $wop_from [expr { [microns $height] - $corner }]

# apb over the west half of the north edge, clocks and resets in the middle above the clock trunk, test and scan over
# the east half
set north_layer $::env(FLOORPLAN_NORTH_PIN_LAYER)
set middle [expr { [microns $width] / 2 }]
set east_end [expr { [microns $width] - $corner }]
place_edge_pins north [ports_matching apb_*] $north_layer $corner [expr { $middle - 3 }]
place_edge_pins north [ports_matching {clk_* rst_*}] $north_layer [expr { $middle - 3 }] [expr { $middle + 3 }]
# Each partition's eight chains start and end on its north edge, at its east end, so their scan ports go on the east
# edge level with the channel north of that partition (the foot of the top strip for partition 0). From the north
# edge, the wires to partition 3 ran 600 um down the side strip on the lower layers (func mode, SS, global route:
# scan_in[29] -263 ps, scan_out[26] -50 ps).
for { set k 0 } { $k < 4 } { incr k } {
  set names {}
  for { set bit 0 } { $bit < 8 } { incr bit } {
    lappend names "scan_in\[[expr { 8 * $k + $bit }]\]" "scan_out\[[expr { 8 * $k + $bit }]\]"
  }
  foreach name $names {
    if { [$block findBTerm $name] eq "NULL" } {
      error "no port $name"
    }
  }
  set low [expr { [microns [expr { $part_y($k) + $part_height }]] + 0.2 }]
  place_edge_pins east $names {M4 M6} $low [expr { $low + [microns $channel] - 0.4 }]
}
place_edge_pins north [lsearch -all -inline -not -regexp [ports_matching {test_* scan_*}] {^scan_(in|out)\[([0-9]|[12][0-9]|3[01])\]$}] \
  $north_layer [expr { $middle + 3 }] $east_end

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "pin [$bterm getName] was not placed"
  }
}

# spine stages: the registers that drive a partition's north pins or capture them, directly or through one inverter
# or buffer, are placed in the rows of the channel north of it, those of partition 0 in the rows at the foot of the
# top strip, each as near above its pin as the row allows. They stay fixed through global placement, which would
# otherwise spread them along the stack
set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { ![[$inst getMaster] isBlock] } {
    dict set registers $inst 1
  }
}
for { set k 0 } { $k < 4 } { incr k } {
  set part [$block findInst u_part$k]
  set members {}
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![regexp {^(seq_|bist_|rst_n)} [[$iterm getMTerm] getName]] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set driver [[$net getFirstOutput] getInst]
      if { [regexp {^(INV|BUF)} [[$driver getMaster] getName]] } {
        set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
      }
      set candidates [list $driver]
    } else {
      set candidates {}
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { $inst ne $part && [regexp {^(INV|BUF)} [[$inst getMaster] getName]] } {
          lappend candidates {*}[lmap far [[[$inst findITerm Y] getNet] getITerms] { $far getInst }]
        } else {
          lappend candidates $inst
        }
      }
    }
    set pin_x [expr { ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 }]
    foreach inst $candidates {
      if { [dict exists $registers $inst] && ![dict exists $members $inst] } {
        dict set members $inst $pin_x
      }
    }
  }

  # rows of the channel, nearest the partition first
  set low [[$part getBBox] yMax]
  if { $k == 0 } {
    set high [expr { $low + [dbu $::env(FLOORPLAN_SPINE_BAND_UM)] }]
  } else {
    set high [[[$block findInst u_part[expr { $k - 1 }]] getBBox] yMin]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $low && [$box yMax] <= $high && [$box xMax] - [$box xMin] > $part_width / 2 } {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set free [lmap row $rows { lindex $row 1 }]

  # each register into the row where it lands nearest its pin
  foreach {inst pin_x} [lsort -stride 2 -index 1 -integer $members] {
    set cell_width [[$inst getMaster] getWidth]
    set best {}
    for { set r 0 } { $r < [llength $rows] } { incr r } {
      set row_x [lindex $rows $r 1]
      set x [expr { max([lindex $free $r], $row_x + ($pin_x - $cell_width / 2 - $row_x) / $site_width * $site_width) }]
      if { $x + $cell_width <= [lindex $rows $r 2] && ($best eq {} || abs($x - $pin_x) < [lindex $best 1]) } {
        set best [list $r [expr { abs($x - $pin_x) }] $x]
      }
    }
    if { $best eq {} } {
      error "no room in the rows north of u_part$k for [$inst getName]"
    }
    lassign $best r distance x
    $inst setOrient [lindex $rows $r 3]
    $inst setLocation $x [lindex $rows $r 0]
    $inst setPlacementStatus FIRM
    lset free $r [expr { $x + $cell_width }]
  }
  puts "spine: [expr { [llength $members] / 2 }] registers placed north of u_part$k"
}

# each partition's core reset synchronizer closes that partition's handshake ports, so it goes into the west strip
# level with the west handshake pins, whose port budgets leave the top less time than the east's. The gates on its
# flops' outputs go with it, as global placement would pull them towards the test_mode and rst_core_n pins: the test
# mode bypass and, for partition 0, whose synchronizer synthesis merges with the top's own, the crossing's clear. All
# are fixed through global placement like the spine
set handshake_pin $::env(FLOORPLAN_RESET_SYNC_PIN)
for { set k 0 } { $k < 4 } { incr k } {
  set part [$block findInst u_part$k]
  set prefix "$::env(FLOORPLAN_RESET_SYNC_PREFIX)\\\[$k\\\]."
  set flops [lsort [lmap inst [$block getInsts] {
    if { [string first $prefix [$inst getName]] != 0 } {
      continue
    }
    set inst
  }]]
  if { [llength $flops] != 2 } {
    error "expected the two flops of the synchronizer $prefix, found [llength $flops]"
  }
  set members $flops
  foreach flop $flops {
    foreach iterm [$flop getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if { [$load isInputSignal] && [lsearch -exact $members $inst] < 0 } {
          lappend members $inst
        }
      }
    }
  }

  # rows of the strip, nearest the pin first
  set pin_box [[$part findITerm $handshake_pin] getBBox]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] <= [[$part getBBox] xMin] && [$box yMin] >= [[$part getBBox] yMin]
         && [$box yMax] <= [[$part getBBox] yMax] } {
      lappend rows [list [expr { abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }] [$box yMin] [$box xMin] [$box xMax] \
        [$row getOrient]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  foreach inst $members row [lrange $rows 0 [expr { [llength $members] - 1 }]] {
    lassign $row distance row_y row_x row_end orient
    set x [expr { $row_x + ($row_end - $row_x - [[$inst getMaster] getWidth]) / 2 / $site_width * $site_width }]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
  }
  puts [format "reset synchronizer: u_part%d's, %d cells at %.1f um beside %s" $k [llength $members] [microns $pin_y] \
    $handshake_pin]
}

write_db $::env(STAGE_OUTPUT)
