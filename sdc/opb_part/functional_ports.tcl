source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# each west and east link passes one port buffer of the top and a few microns of wire, about 50 ps at the slow corner,
# so its budget here is the top's plus 50 ps

# west edge, 400 ps in and 380 ps out at the top
set west_inputs [get_ports -filter "direction == input" simd_*]
set west_outputs [get_ports -filter "direction == output" simd_*]
set_input_delay {*}$core -max 450 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 430 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# east edge, 330 ps each way at the top
set east_inputs [get_ports -filter "direction == input" mc_*]
set east_outputs [get_ports -filter "direction == output" mc_*]
set_input_delay {*}$core -max 380 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 380 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# The top cannot buffer hold on the read data and result data inputs: the side strips beside the partitions' pins are
# full. So the flow may ask the partition to take more hold there than the top's budget gives (::input_hold_margin_ps,
# a flow setting; the sign-off and the views leave it unset, and read the budget above).
if { [info exists ::input_hold_margin_ps] && $::input_hold_margin_ps > 0 } {
  set_input_delay {*}$core -min [expr { -$::input_hold_margin_ps }] [get_ports {simd_rd_data* mc_res_data*}]
}

# the north pins meet the top's spine registers in the channel, which take 300 ps for clock to output and wire
set north_inputs [get_ports -filter "direction == input" {rst_n seq_* bist_*}]
set north_outputs [get_ports -filter "direction == output" {seq_* bist_*}]
set_input_delay {*}$core -max 300 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 300 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# seq_run is the AND of the top's run register for this partition and its reset synchronizer, both placed at the pin,
# so it takes one register's clock to output, the gate and the port buffer, about 140 ps at SS; its 200 ps leave the
# feed-through from seq_run to the handshake outputs' gates 285 ps between the two edges
set_input_delay {*}$core -max 200 [get_ports seq_run]

# the scan pins get 300 ps at the top's pins plus 300 ps of buffered wire down to the farthest partition
set_input_delay {*}$core -max 600 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 600 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
