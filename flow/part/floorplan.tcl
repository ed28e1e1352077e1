source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks common/scan common/pins

read_physical_views
read_libraries
read_verilog $::env(UPSTREAM)
link_design $::env(DESIGN)
read_constraints

set vt [string map {VT {}} [lindex $::env(VT_LIST) 0]]
make_scan_ready $::env(SYNTH_FLOP)_ASAP7_75t_$vt SDFHx1_ASAP7_75t_$vt scan_en

# cell and macro area of the scan-ready netlist
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# fixed outline; the margin keeps the outer cell rails and their vias inside the die
set margin $::env(FLOORPLAN_CORE_MARGIN_UM)
set width [expr { $::env(FLOORPLAN_DIE_WIDTH_UM) - 2 * $margin }]
set height [expr { $::env(FLOORPLAN_DIE_HEIGHT_UM) - 2 * $margin }]
set sites [expr { $width / $site_width }]
set row_pairs [expr { $height / (2 * $row_height) }]
if { abs($sites - round($sites)) > 1e-6 || abs($row_pairs - round($row_pairs)) > 1e-6 } {
  error "the core of $width x $height um is not a whole number of sites and row pairs"
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.1f%% used" $cell_area $macro_area \
  $width $height [expr { 100 * ($cell_area + $macro_area) / ($width * $height) }]]
set die [list 0 0 $::env(FLOORPLAN_DIE_WIDTH_UM) $::env(FLOORPLAN_DIE_HEIGHT_UM)]
set core [list $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]
initialize_floorplan -die_area $die -core_area $core -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro columns; each macro's pins are a stack of about 25 um on one edge, so the columns' orientations set where
# the stacks meet the channel
set columns [list west $::env(FLOORPLAN_WEST_ORIENTATION) $::env(FLOORPLAN_WEST_COLUMN) \
  east $::env(FLOORPLAN_EAST_ORIENTATION) $::env(FLOORPLAN_EAST_COLUMN)]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(MACROS) } {
    dict set macros [$inst getName] $inst
  }
}
set master [[lindex [dict values $macros] 0] getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set west_band [expr { $width - 2 * $macro_width - $::env(FLOORPLAN_CHANNEL_UM) - $::env(FLOORPLAN_EAST_STRIP_UM) }]
if { $west_band < $::env(FLOORPLAN_MIN_WEST_BAND_UM) } {
  error "the west band is $west_band um wide, under $::env(FLOORPLAN_MIN_WEST_BAND_UM)"
}

# The macros' pins lie on every M4 track of their edge. Placed at a whole number of pitches, a macro mirrored in y
# has them half a pitch off the tracks, where the detailed router cannot reach them cleanly, so each macro is moved
# up onto the next track, clear of the macro below it.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_pitch [microns [$m4 getPitch]]
set m4_first_track [microns [lindex [[$block findTrackGrid $m4] getGridY] 0]]
# A macro's lowest and highest pins lie 48 nm from its edge, too close to the obstruction of a macro abutting it for
# the router to leave them cleanly, so the macros of a column stand a few tracks apart.
set macro_gap [expr { round($::env(FLOORPLAN_MACRO_GAP_UM) / $m4_pitch) * $m4_pitch }]
set column_height [expr { 3 * $macro_height + 2 * $macro_gap }]
set bottom [expr { round(($margin + ($height - $column_height) / 2) / $m4_pitch) * $m4_pitch }]
set x(west) [expr { $margin + round($west_band / $site_width) * $site_width }]
set x(east) [expr { $x(west) + round(($macro_width + $::env(FLOORPLAN_CHANNEL_UM)) / $site_width) * $site_width }]
foreach {side orientation names} $columns {
  set y [expr { $bottom + $column_height - $macro_height }]
  foreach name $names {
    if { ![dict exists $macros $name.u_macro] } {
      error "macro $name.u_macro not found"
    }
    place_macro -macro_name $name.u_macro -location [list $x($side) $y] -orientation $orientation -exact
    foreach iterm [[dict get $macros $name.u_macro] getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
        set box [$iterm getBBox]
        break
      }
    }
    set miss [expr { fmod([microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] - $m4_first_track, $m4_pitch) }]
    if { $miss > 0.001 } {
      set miss [expr { $miss - $m4_pitch }]
    }
    set inst [dict get $macros $name.u_macro]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex [$inst getLocation] 0] [expr { [lindex [$inst getLocation] 1] - round($miss / [microns 1]) }]
    $inst setPlacementStatus $status
    set y [expr { $y - $macro_height - $macro_gap }]
  }
}
if { [dict size $macros] != 6 } {
  error "expected 6 macros of $::env(MACROS), found [dict size $macros]"
}
check_macros

# taps, with rows cut around the macros
set halo $::env(FLOORPLAN_MACRO_HALO_UM)
tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE_UM) -tapcell_master TAPCELL_ASAP7_75t_$vt \
  -endcap_master TAPCELL_ASAP7_75t_$vt -halo_width_x $halo -halo_width_y $halo

# pins
set corner $::env(FLOORPLAN_PIN_CORNER_UM)
set edge_layers $::env(FLOORPLAN_EDGE_PIN_LAYERS)
# handshake and address pins go between lanes 7 and 8, the shortest way to the control logic in the channel
set west_controls {
  simd_rd_valid simd_rd_ready simd_rd_half simd_rd_last simd_wb_valid simd_wb_grant simd_wb_addr
}
set west [edge_pins 16 {simd_rd_data simd_wb_data} $west_controls]
set top [expr { [lindex $die 3] - $corner }]
set right [expr { [lindex $die 2] - $corner }]
place_edge_pins west $west $edge_layers $top $corner
set east_controls {
  mc_feed_valid mc_feed_ready mc_feed_first mc_feed_last mc_op_code mc_res_valid mc_res_ready mc_res_last
}
set east [edge_pins 8 {mc_feed_data mc_res_data} $east_controls]
place_edge_pins east $east $edge_layers $top $corner

# sequencer ports over the west half, test and BIST ports over the east half, the clock between them
set north_west {}
set north_east {}
foreach port [lsort -unique [lmap bterm [$block getBTerms] { regsub {\[\d+\]$} [$bterm getName] {} }]] {
  if { [string match simd_* $port] || [string match mc_* $port] || $port eq "clk" } {
    continue
  }
  if { [string match seq_* $port] } {
    lappend north_west {*}[port_bits $port]
  } else {
    lappend north_east {*}[port_bits $port]
  }
}
set north_layer $::env(FLOORPLAN_NORTH_PIN_LAYER)
set middle [expr { [lindex $die 2] / 2 }]
place_edge_pins north $north_west $north_layer $corner [expr { $middle - 1 }]
place_edge_pins north clk $north_layer [expr { $middle - 1 }] [expr { $middle + 1 }]
place_edge_pins north $north_east $north_layer [expr { $middle + 1 }] $right

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "pin [$bterm getName] was not placed"
  }
}

write_db $::env(STAGE_OUTPUT)
