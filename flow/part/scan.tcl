source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks common/scan_stitch

open_checkpoint
read_constraints
kit_estimates

# chains
stitch_scan_chains $::env(SCAN_FLOP_PATTERN) $::env(SCAN_CHAINS) $::env(STAGE_DIR)/chains.txt

# port buffers, the scan ports among them
buffer_ports -inputs -outputs -buffer_cell [get_lib_cells $::env(SCAN_PORT_BUFFER)]

# the scan enable tree and the long chain links
estimate_parasitics -placement
repair_design
detailed_placement

# the port buffers add a stage to every port path
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placed

# the chains as placed, which must match the stitched order
trace_scan_chains $::env(SCAN_CHAINS) $::env(STAGE_DIR)/traced.txt
if { [catch { exec cmp $::env(STAGE_DIR)/chains.txt $::env(STAGE_DIR)/traced.txt }] } {
  error "the traced chains differ from the stitched order"
}

# placed timing with the chains, ideal clocks
set reports $::env(STAGE_DIR)
estimate_parasitics -placement
report_worst_slack -max > $reports/setup.rpt
report_tns >> $reports/setup.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts [format "scan: worst setup slack %.1f ps, total negative slack %.1f ps, %d endpoints failing" \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::total_negative_slack_cmd max] }] [sta::endpoint_violation_count max]]

write_db $::env(STAGE_OUTPUT)
