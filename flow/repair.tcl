# Timing repair behind the clock trees, every mode at both corners

# Each mode keeps its own constraints in a scene of its own at SS and FF, so
# repairs see the shift stagger, the capture edge and the functional clocks
# at once, and scan_en and test_mode keep the values that each mode gives
# them. The functional paths into another group's D pins are false in shift
# (constraints/shift.sdc), which keeps stagger hold buffers off them, while
# the chains and the tester ports stay timed.
set modes {func shift capture bist}
set clock_tree_built 1

source flow/setup.tcl
read_stage cts

set reports $flow_dir/reports
file mkdir $reports
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICG*_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7

estimate_parasitics -placement
report_scenes $reports/cts_modes.txt

repair_design
# The margins carry the extra skew of the gated trees. The enables are timed
# against their gates' clock pins, which see the edge a gated branch earlier.
repair_timing -setup -setup_margin 45
repair_timing -hold -hold_margin 8 -setup_margin 45
place_input_cells
detailed_placement
check_placement -verbose
global_connect

write_stage repair
write_verilog $flow_dir/repair.v

estimate_parasitics -placement
report_scenes $reports/repair_modes.txt
report_clock_groups $reports/repair_clocks.txt
report_design_area > $reports/repair_area.txt
