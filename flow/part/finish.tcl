source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks common/scan_stitch common/corners part/stage common/finish

open_routed_part
set reports $::env(STAGE_DIR)
set stem [file rootname $::env(STAGE_OUTPUT)]

# fill every row and check the result
fill_and_check $::env(FINAL_FILL_CELLS) $reports

# the chains as the final netlist holds them
trace_scan_chains $::env(SCAN_CHAINS) [file dirname $stem]/chains.txt

# database, DEF and netlists, written before extraction, which drops the router's patches
write_final $stem

# GDS: the DEF streamed with the kit's layer map, each cell taken from the kit's GDS as an instance
set cells [stream_setup $::env(LEF_FILES) $reports]
set ::env(GDS_ALLOW_EMPTY) [join $::env(MACROS) |]
exec klayout -zz -rd design_name=$::env(DESIGN) -rd in_def=$stem.def -rd in_files=[join $cells] -rd seal_file= \
  -rd layer_map= -rd out_file=$stem.gds -rd tech_file=$reports/asap7.lyt -r $::env(FLOW_HOME)/util/def2stream.py \
  >& $reports/stream.log

# timing on the extracted wires, each corner with its own parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef
foreach corner $::env(CTS_CORNERS) {
  read_spef -corner $corner $stem.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_corner_slacks final $reports 10

# every mode at each corner as the sign-off times it, to compare with its figures
report_modes final {func mbist shift capture} extracted

# layout picture without the grid
save_image -width 1000 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} $stem.png
