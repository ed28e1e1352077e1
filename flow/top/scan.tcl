source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow common/checks common/scan_stitch common/top_scan top/common

open_top_stage
top_estimates
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)
set residents [strip_cells]

# scan flops, each on the enable of its group, which is the enable of the partition on the same phase
set enables [lmap k {0 1 2 3} { source_net [[[$block findInst u_part$k] findITerm scan_en] getNet] }]
set groups [make_top_scan_ready $::env(SYNTH_FLOP) $::env(SCAN_FLOP) $enables]

# registers left out of the chains, by the specification the synchronizers, the divider and the enable registers
set handle [open $reports/unscanned.txt w]
foreach cell [get_cells [all_registers -cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if { ![[$inst getMaster] isBlock] && ![dict exists $groups [$inst getName]] } {
    puts $handle "[plain_name $inst] [[$inst getMaster] getName]"
    if { [$inst findITerm SI] ne "NULL" || [string match $::env(SYNTH_FLOP)_* [[$inst getMaster] getName]] } {
      error "flop [plain_name $inst] is in no chain"
    }
  }
}
close $handle

# Each group in bands from the north, back and forth across each band, its own registers first and then those behind
# the APB clock mux, which stand in the top strip. Each chain takes a quarter of both, so that every chain ends in the
# last group's APB registers, beside its scan_out port.
set parts {}
for { set k 0 } { $k < $::env(SCAN_CHAINS) } { incr k } {
  set own {}
  set apb {}
  dict for {name group} $groups {
    if { $group != $k } {
      continue
    }
    set inst [$block findInst $name]
    if { [clock_mux [$inst findITerm CLK]] eq $::env(SCAN_APB_MUX) } {
      lappend apb [list {*}[instance_center $inst] $inst]
    } else {
      lappend own [list {*}[instance_center $inst] $inst]
    }
  }
  foreach part [list $own $apb] {
    set order {}
    if { [llength $part] > 0 } {
      set order [lmap flop [serpentine $part $::env(SCAN_BAND_UM) 1] { lindex $flop 2 }]
    }
    lappend parts [list $k [keep_synchronizers_whole $order]]
  }
  puts "scan: group $k has [expr { [llength $own] + [llength $apb] }] flops, [llength $apb] of them behind the APB clock mux"
}

# chains
set plan [plan_top_chains $parts $::env(SCAN_CHAINS)]
stitch_top_chains $plan $::env(SCAN_FIRST_PORT) $::env(SCAN_LOCKUP_CELL) $::env(SCAN_PORT_BUFFER) $reports/chains.txt
set totals {}
set chain 0
foreach segments $plan {
  set lengths [lmap segment $segments { llength [lindex $segment 1] }]
  set phases [lmap segment $segments { lindex $segment 0 }]
  lappend totals [tcl::mathop::+ {*}$lengths]
  puts [format "scan: chain %d (scan_in\[%d\]) %d flops, phases %s with %s flops, %d lockup latches" $chain \
    [expr { $::env(SCAN_FIRST_PORT) + $chain }] [lindex $totals end] [join $phases " to "] [join $lengths ", "] \
    [expr { [llength $segments] - 1 }]]
  incr chain
}
set longest [tcl::mathfunc::max {*}$totals]
set shortest [tcl::mathfunc::min {*}$totals]
if { $longest - $shortest > max(1, 0.01 * $longest) } {
  error "the top's chains are $shortest to $longest flops long, not balanced within 1%"
}

# the swapped flops and the latches take their legal places, then the enable trees, the long chain links and the new
# port paths are repaired on legal positions twice, as in placement, with the test pins' case analysis lifted
detailed_placement
repair_on_legal_positions $residents

# the scan flops are slower than the plain ones
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -setup_margin $::env(PLACE_SETUP_MARGIN_PS)
clear_strips $residents
detailed_placement
puts "scan: [dict size [strip_cells]] cells in the side strips"
check_placed

# the chains as placed, which must match the stitched order
trace_top_chains $::env(SCAN_CHAINS) $::env(SCAN_FIRST_PORT) $reports/traced.txt
if { [catch { exec cmp $reports/chains.txt $reports/traced.txt }] } {
  error "the traced chains differ from the stitched order"
}

# placed timing with the chains, ideal clocks
estimate_parasitics -placement
report_corners $reports 10
top_summary scan

write_db $::env(STAGE_OUTPUT)
