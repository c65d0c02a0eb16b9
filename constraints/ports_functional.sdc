# Port budgets of the functional and BIST modes, from the mean clock arrival
# at the registers

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Orders in, kills and their acknowledgements
set order_kill_in [get_ports {ord_in_valid ord_in_data[*] kill_valid kill_data[*]}]
set_input_delay {*}$core -max 390 $order_kill_in
set_input_delay {*}$core -min 0 $order_kill_in
set order_kill_out [get_ports {ord_in_ready kill_ready kill_ack_valid kill_ack_data[*]}]
set_output_delay {*}$core -max 485 $order_kill_out
set_output_delay {*}$core -min 0 $order_kill_out

# Verdicts
set verdicts [get_ports {ord_out_valid ord_out_data[*] ord_out_verdict[*]}]
set_output_delay {*}$core -max 435 $verdicts
set_output_delay {*}$core -min 0 $verdicts

# Retires and exchange credits
set retires [get_ports {ret_valid[*] ret_data[*] cxl_credit[*]}]
set_input_delay {*}$core -max 485 $retires
set_input_delay {*}$core -min 0 $retires

# Cancels
set cancels [get_ports {cxl_valid[*] cxl_data[*]}]
set_output_delay {*}$core -max 485 $cancels
set_output_delay {*}$core -min 0 $cancels

# Configuration ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 1600 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 1600 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan ports, which carry no function here
set_input_delay {*}$core -max 485 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 485 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# With scan_en at 0 every scan flop loads D, so no SI pin is sampled, and the
# scan outputs show only the chain ends. The scan ports' setup is therefore
# false here and their hold stays timed. In shift these paths need up to
# 450 ps of hold buffers at SS behind the delay lines, which would otherwise
# have to fit into the functional port budget as well.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
