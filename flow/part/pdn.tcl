source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks

open_checkpoint

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the M5 and M6 mesh, with the block's supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH_UM) -spacing 0.072 -pitch $::env(PDN_M5_PITCH_UM) \
  -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH_UM) -spacing 0.096 -pitch $::env(PDN_M6_PITCH_UM) \
  -offset 0.513

# Extra M5 straps over the channel between the macro columns, where the clock buffers and the bank logic draw the
# most current. Each is added on its own, since the mesh already has a strap at every other position.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set middle [expr { ([$core_box xMin] + [$core_box xMax]) / 2 }]
set west_edge [$core_box xMin]
set east_edge [$core_box xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [$box xMax] < $middle } {
    set west_edge [expr { max($west_edge, [$box xMax]) }]
  } else {
    set east_edge [expr { min($east_edge, [$box xMin]) }]
  }
}
set halo $::env(FLOORPLAN_MACRO_HALO_UM)
set first [expr { [microns $west_edge] - [microns [$core_box xMin]] + $halo }]
set last [expr { [microns $east_edge] - [microns [$core_box xMin]] - $halo - 2 * $::env(PDN_M5_WIDTH_UM) - 0.072 }]
set channel_pitch $::env(PDN_CHANNEL_M5_PITCH_UM)
set channel_straps 0
set offset [expr { $m5_offset + ceil(($first - $m5_offset) / $channel_pitch) * $channel_pitch }]
for {} { $offset <= $last } { set offset [expr { $offset + $channel_pitch }] } {
  set phase [expr { fmod($offset - $m5_offset, $::env(PDN_M5_PITCH_UM)) }]
  if { $phase < 0.001 || $phase > $::env(PDN_M5_PITCH_UM) - 0.001 } {
    continue
  }
  add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH_UM) -spacing 0.072 -pitch $::env(PDN_M5_PITCH_UM) \
    -offset $offset -number_of_straps 1
  incr channel_straps
}
puts [format "pdn: %d strap pairs added on M5 over the channel from %.2f to %.2f um" $channel_straps \
  [microns $west_edge] [microns $east_edge]]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros: their M4 rails reach the mesh through M5 straps of their own
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACROS) -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_M5_WIDTH_UM) -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH_UM) \
  -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_supplies {VDD VSS}

write_db $::env(STAGE_OUTPUT)
