source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks common/fanout common/corners

open_checkpoint
read_constraints
kit_estimates

# on-chip variation
set derate $::env(PLACE_DERATE)
set_timing_derate -early -cell_delay [expr { 1 - $derate }]
set_timing_derate -early -net_delay [expr { 1 - $derate }]
set_timing_derate -late -cell_delay [expr { 1 + $derate }]
set_timing_derate -late -net_delay [expr { 1 + $derate }]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan enable
foreach port $::env(PLACE_TREE_PORTS) {
  build_fanout_tree $port $::env(PLACE_TREE_BUFFER) $::env(PLACE_TREE_FANOUT)
}

# Slew is repaired with a margin, since the sign-off's extracted wires read up to 13% more than this estimate. The
# flow's constraints leave the test pins free, so every mode's nets are repaired.
estimate_parasitics -placement
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN_PCT)

detailed_placement

# the late west inputs leave the write-back control little time, so repair swaps its cells to the faster flavour
estimate_parasitics -placement
puts [format "place: before timing repair, worst setup slack %.1f ps, %d endpoints failing" \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [sta::endpoint_violation_count max]]
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS)
detailed_placement
check_placed

# placed timing, ideal clocks
set reports $::env(STAGE_DIR)
report_placed_slack $reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap input_pins fanout} \
  -digits 1 >> $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps, %d endpoints failing" \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::total_negative_slack_cmd max] }] \
  [sta::endpoint_violation_count max]]

report_modes place {func mbist shift capture} placement

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# layout picture without the grid and the taps
save_image -width 700 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Welltap} false} -display_option {{Instances/Physical/Endcap} false} \
  [file rootname $::env(STAGE_OUTPUT)].png
