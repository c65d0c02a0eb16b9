# Asynchronous pins and clock crossings of the shift and capture modes

# Each reset pin is asynchronous and goes only to a synchronizer of its own domain,
# so it is bounded by a shift period instead of a port budget.
set_max_delay 5000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The TAP resets asynchronously on its pin, bounded like the other TAP inputs.
set_max_delay 5000 -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# TCK stays asynchronous to the shift clock. The BIST start request and the BIST
# status cross behind synchronizers, so a shift period bounds them.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks scan_clk_g*]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks scan_clk_g*] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks scan_clk_g*]
set_false_path -hold -from [get_clocks scan_clk_g*] -to [get_clocks tap_tck]
