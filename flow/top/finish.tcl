source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks common/scan_stitch common/top_scan top/common common/finish

# the constraints are read once the wires are extracted, below
open_top_corners
set reports $::env(STAGE_DIR)
set stem [file rootname $::env(STAGE_OUTPUT)]

# The placement blockages under the strap pairs of the tables' gap (flow/top/place.tcl) have served every
# legalization; the filler cells fill those sites too.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# fill every row and check the result
fill_and_check $::env(FINISH_FILL_CELLS) $reports

# the chains as the final netlist holds them, which must match the stitched order
trace_top_chains $::env(SCAN_CHAINS) $::env(SCAN_FIRST_PORT) [file dirname $stem]/chains.txt
set stitched [file dirname [file dirname $::env(UPSTREAM)]]/scan/chains.txt
if { [catch { exec cmp $stitched [file dirname $stem]/chains.txt }] } {
  error "the final chains differ from the stitched order in $stitched"
}

# database, DEF and netlists, written before extraction, which drops the router's patches
write_final $stem

# GDS: the DEF streamed with the kit's layer map, each standard cell from the kit's GDS and the partition's cell from
# its own GDS, by the project's merge (FINISH_MERGE), which keeps the two levels' via cells apart. The kit's fakeram
# macros have no layout, so their cells stay empty as in the partition.
set cells [stream_setup [concat $::env(LEF_FILES) [list $::env(FLOW_ROOT)/$::env(PART_LEF)]] $reports]
# A build ahead of the partition's layout may give FINISH_PART_GDS empty and the partition's name among the cells
# allowed to stay empty; the GDS is then for checking the top alone.
set part_gds [string trim $::env(FINISH_PART_GDS)]
if { $part_gds eq "" } {
  puts "finish: no partition GDS given, the partition's cell stays empty"
} elseif { ![file exists $::env(FLOW_ROOT)/$part_gds] } {
  error "no partition GDS at $part_gds"
} else {
  set part_gds $::env(FLOW_ROOT)/$part_gds
}
if { [catch { exec $::env(PYTHON_EXE) $::env(FLOW_ROOT)/$::env(FINISH_MERGE) $reports/asap7.lyt $stem.def $::env(DESIGN) \
                $::env(FLOORPLAN_PART_MASTER) $part_gds $stem.gds $::env(FINISH_GDS_ALLOW_EMPTY) {*}$cells \
                >& $reports/stream.log }] } {
  error "streaming the GDS failed, see $reports/stream.log"
}

# every cell of the layout from a GDS, and the partition's own cells under it
set check [join [list \
  "import klayout.db" \
  "layout = klayout.db.Layout()" \
  "layout.read('$stem.gds')" \
  "top = layout.cell('$::env(DESIGN)')" \
  "print(len(list(top.each_inst())), layout.cell('$::env(FLOORPLAN_PART_MASTER)').child_cells())"] \n]
lassign [exec $::env(PYTHON_EXE) -c $check] instances part_children
puts "finish: $stem.gds with $instances instances at the top, $part_children cells under the partition"
if { $part_gds ne "" && $part_children == 0 } {
  error "the partition's cell in $stem.gds is empty"
}

# timing on the extracted wires, one SPEF a corner. The kit has one set of extraction rules, so the corners' files
# differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(CTS_CORNERS) {
  write_spef $stem.$corner.spef
}
foreach corner $::env(CTS_CORNERS) {
  read_spef -corner $corner $stem.$corner.spef
}
set ::clock_tree_built 1
read_top_constraints
report_corners $reports 10
top_summary finish

# layout picture without the grid
save_image -resolution 0.5 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} $stem.png

# every mode at every corner on the final database's extracted wires, one corner and one mode a session, as the
# sign-off times them
report_top_modes finish extracted $::env(STAGE_OUTPUT)
