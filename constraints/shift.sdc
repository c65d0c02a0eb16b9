# bisha_ksg scan shift mode

source constraints/clocks_test.sdc
source constraints/clock_tap.sdc

# Test clocking with the delay lines in, so the group edges arrive in turn.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/ports_test.sdc
source constraints/ports_tap.sdc
source constraints/crossings_test.sdc

# While scan_en is 1 every scan flop loads its SI pin, so its D pin is never
# sampled. Liberty keeps an unconditioned check on D, which would turn the
# stagger between groups, and the tester's idle functional inputs, into hold
# requirements on functional paths. The D checks of the scan flops are
# therefore off in this mode. Chains never leave their group, so the shift
# paths into SI stay timed.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# Likewise, scan_en holds every clock gate open through its test enable, so the
# functional enable is not sampled in this mode. Its check against the gate's
# clock pin stays in the other modes.
set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]

# The tester strobes only scan_out while scan_en is 1, so the functional
# outputs are not compared in this mode and stay timed in capture.
set_false_path -to [get_ports {ord_in_ready ord_out_valid ord_out_data[*] ord_out_verdict[*] kill_ready kill_ack_valid kill_ack_data[*] cxl_valid[*] cxl_data[*] ring_out_valid ring_out_data[*]}]

# The reset pins reach only the synchronizers' D pins, which shift does not
# sample. They keep the bound of the crossing constraints, and an input delay
# of the tester's budget from the shift clock at the pin, where the bound
# starts, rather than from a group's delayed edge.
set_input_delay 1000 -clock [get_clocks scan_clk] -max [get_ports {rst_n ring_rst_n}]
set_input_delay 0 -clock [get_clocks scan_clk] -min [get_ports {rst_n ring_rst_n}]
