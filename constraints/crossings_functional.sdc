# Asynchronous pins and clock crossings of the functional and BIST modes

# Each reset pin is asynchronous and goes only to a synchronizer of its own domain,
# so it is bounded by a period of that domain instead of a port budget.
set_max_delay 969.697 -from [get_ports rst_n]
set_max_delay 4000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The TAP resets asynchronously on its pin, bounded like the other TAP inputs.
set_max_delay 5000 -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# Core, ring and TCK are asynchronous. Every crossing is a toggle handshake
# with held data, the BIST start request or a status word behind a
# synchronizer, so a core period bounds it.
set_max_delay 969.697 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {ring_clk tap_tck}]
set_max_delay 969.697 -ignore_clock_latency -from [get_clocks {ring_clk tap_tck}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {ring_clk tap_tck}]
set_false_path -hold -from [get_clocks {ring_clk tap_tck}] -to [get_clocks core_clk]
