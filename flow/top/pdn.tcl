source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks top/common

open_top_checkpoint

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set part_master [[ord::get_db] findMaster $::env(FLOORPLAN_PART_MASTER)]
set part_width [microns [$part_master getWidth]]
set strip [microns [lindex [[$block findInst u_part0] getLocation] 0]]
set halo $::env(FLOORPLAN_MACRO_HALO_UM)

# M7 pairs repeat at a whole fraction of the distance between the rows of the two side strips, so that each strip
# holds one pair over the middle of its rows
set m7_width $::env(PDN_M7_WIDTH_UM)
set m7_spacing $::env(PDN_M7_SPACING_UM)
set strip_distance [expr { $strip + $part_width + $halo }]
set m7_pitch [microns [dbu [expr { $strip_distance / round($strip_distance / $::env(PDN_M7_PITCH_UM)) }]]]
set m7_offset [microns [dbu [expr { ($strip - $halo - $m7_width - $m7_spacing) / 2 }]]]

# the top's rows, fed from M7 straight down to the M2 rails, since the side strips have no room for M5 and M6 straps
# beside the partitions' edge pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
# The stacks take the cut pitch of the partitions' M6 to M7 vias, since pdngen sets V6 cuts 34 nm apart from the LEF and
# the deck wants 45 nm.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH_UM)

# M8 and M9 mesh under the bumps. The bump array is centred on the die, so the two rails' straps stand a quarter pitch
# either side of the die's centre lines. With a pitch that divides half the bump pitch, every bump then has as many
# straps of its rail under its pad as any other. pdngen places the first strap's centre line at the offset.
proc centred_offset { centre pitch } {
  return [expr { fmod($centre + $pitch / 4.0, $pitch) }]
}
set die [$block getDieArea]
set m8_pitch $::env(PDN_M8_PITCH_UM)
set m8_width $::env(PDN_M8_WIDTH_UM)
set m9_pitch $::env(PDN_M9_PITCH_UM)
set m9_width $::env(PDN_M9_WIDTH_UM)
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr { $m8_pitch / 2 - $m8_width }] -pitch $m8_pitch \
  -offset [centred_offset [expr { [microns [$die yMax]] / 2 }] $m8_pitch]

# the M9 straps are the block's supply pins and are extended to the die's edges, since left alone they overrun the die
# by half a rail width
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr { $m9_pitch / 2 - $m9_width }] -pitch $m9_pitch \
  -offset [centred_offset [expr { [microns [$die xMax]] / 2 }] $m9_pitch] -extend_to_boundary
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH_UM)

# partitions: their M6 supply pins take the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(FLOORPLAN_PART_MASTER)
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH_UM)

# pattern table: its M4 rails reach M7 through M5 and M6 straps of its own
define_pdn_grid -name tables -voltage_domains CORE -macro -cells $::env(FLOORPLAN_TABLE_MASTER) \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid tables -layer M5 -width $::env(PDN_MACRO_M5_WIDTH_UM) -spacing 0.072 \
  -pitch $::env(PDN_MACRO_M5_PITCH_UM) -offset 1.35
add_pdn_stripe -grid tables -layer M6 -width $::env(PDN_MACRO_M6_WIDTH_UM) -spacing 0.096 \
  -pitch $::env(PDN_MACRO_M6_PITCH_UM) -offset 1.35
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH_UM)

pdngen
check_supplies {VDD VSS}

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
