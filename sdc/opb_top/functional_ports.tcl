source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival clk_apb]

# west edge
set west_inputs [get_ports -filter "direction == input" {simd* wop_*}]
set west_outputs [get_ports -filter "direction == output" {simd* wop_*}]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 380 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# east edge
set east_inputs [get_ports -filter "direction == input" mc*]
set east_outputs [get_ports -filter "direction == output" mc*]
set_input_delay {*}$core -max 330 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 330 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# apb
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# The chains are idle in these modes, but their first and last flops still check the scan pins. The chip reads
# scan_out only in shift and capture, so in these modes the outputs keep their hold check and a nominal 20 ps of
# setup budget: the last register of chain 0 sits in partition 3, three partitions from the port.
set_input_delay {*}$core -max 300 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 20 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
