# Shift clock and its four group roots, for the shift and capture modes

create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Each group root is the output of its clock mux. Groups 1 to 3 reach it
# through their delay lines in shift and through the bypass in capture.
foreach group {0 1 2 3} {
  create_generated_clock -name scan_clk_g$group -source [get_ports scan_clk] -divide_by 1 -combinational \
    [get_pins u_clk_mux_g$group.u_mux/Y]
}

# The ring node is in group 3, behind a mux of its own on group 3's delay line.
create_generated_clock -name scan_clk_ring -source [get_ports scan_clk] -divide_by 1 -combinational \
  [get_pins u_clk_mux_ring.u_mux/Y]

set_clock_uncertainty -setup 30 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]
