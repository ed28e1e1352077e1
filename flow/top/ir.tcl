source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow top/common common/ir_drop

# the cells' Liberty stays unread, because the solver would add the power that timing gives each cell to the power
# set here. The partition's timing model holds no power, and it sets the units for set_layer_rc
read_physical_views
read_partition_views
read_db $::env(UPSTREAM)
set block [ord::get_db_block]

# wire resistance: M8 and M9 have none in the kit's files, so they get the value that the sign-off takes
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $::env(IR_M8_M9_RESISTANCE)
}

# planned power: each partition and table macro its figure, the top's own cells share theirs by area
set supply $::env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set blocks {}
set cells {}
set cell_area 0
set planned_mw 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { $master_name eq $::env(FLOORPLAN_PART_MASTER) } {
    lappend blocks [$inst getName] $::env(IR_PART_MW)
    set planned_mw [expr { $planned_mw + $::env(IR_PART_MW) }]
  } elseif { $master_name eq $::env(FLOORPLAN_TABLE_MASTER) } {
    lappend blocks [$inst getName] $::env(IR_TABLE_MW)
    set planned_mw [expr { $planned_mw + $::env(IR_TABLE_MW) }]
  } elseif { [$master getType] eq "CORE" } {
    set area [expr { [$master getWidth] * double([$master getHeight]) }]
    lappend cells [list [$inst getName] $area]
    set cell_area [expr { $cell_area + $area }]
  }
}
foreach cell $cells {
  lassign $cell name area
  set_pdnsim_inst_power -inst $name -power [expr { $::env(IR_TOP_MW) * 1e-3 * $area / $cell_area }]
}
set planned_mw [expr { $planned_mw + $::env(IR_TOP_MW) }]
puts [format "ir: %.1f mW planned, %d top cells share %.1f mW" $planned_mw [llength $cells] $::env(IR_TOP_MW)]

# each block draws its power through current sinks along its supply pins
set output_dir [file dirname $::env(STAGE_OUTPUT)]
draw_through_sinks $blocks $output_dir

# bumps
dict for {net_name count} [feed_at_bumps $::env(FLOW_ROOT)/$::env(IR_SOURCES)] {
  puts "ir: $net_name fed at $count points"
}

# static drop
set report [open $::env(STAGE_OUTPUT) w]
puts $report [format "planned power %.1f mW at %.3f V, limit %.2f%% per rail" $planned_mw $supply $::env(IR_LIMIT_PCT)]
set worst_pct 0
foreach net_name {VDD VSS} {
  lassign [worst_drop $net_name $supply $output_dir/$net_name.voltage.csv] drop instance x y
  set pct [expr { 100 * $drop / $supply }]
  set worst_pct [expr { max($worst_pct, $pct) }]
  set line [format "%s worst drop %.2f mV (%.2f%%) at %s (%s, %s)" $net_name [expr { $drop * 1e3 }] $pct $instance \
    $x $y]
  puts "ir: $line"
  puts $report $line
}
close $report

# grid picture: the top strip and the north end of partition 0, with the feed points under the bumps
set die [$block getDieArea]
set area [list 0 [expr { [microns [$die yMax]] - $::env(IR_PICTURE_HEIGHT_UM) }] [microns [$die xMax]] [microns [$die yMax]]]
save_image -resolution 0.25 -area $area $output_dir/opb_top.grid.png

if { $worst_pct > $::env(IR_LIMIT_PCT) } {
  error [format "static drop %.2f%% exceeds the %.2f%% share" $worst_pct $::env(IR_LIMIT_PCT)]
}
