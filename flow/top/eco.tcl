source $::env(FLOW_ROOT)/flow/common/kit.tcl
source $::env(FLOW_ROOT)/flow/top/common.tcl

# the top with each corner's partition view; the eco itself is the partition's
open_top_corners
set ::clock_tree_built 1
read_top_constraints
set_max_transition $::env(PLACE_MAX_SLEW_PS) [current_design]
set residents [strip_cells]
set eco_views [list [partition_view [lindex $::env(CTS_CORNERS) end]]]

source $::env(FLOW_ROOT)/flow/common/eco.tcl
