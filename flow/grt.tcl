# Global route and timing repair on its estimates

set modes {func shift capture bist}
set clock_tree_built 1

source flow/setup.tcl
read_stage repair

set reports $flow_dir/reports
file mkdir $reports
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICG*_ASAP7_75t_*}

# Signals on M2 to M7, clocks from M4 up; M8 and M9 carry the supplies only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_scenes $reports/grt_modes.txt

global_route -start_incremental
repair_design
# Detailed routing took 5 to 8 ps of hold at FF, mostly on scan paths from
# gated to ungated flops, and gave some setup back (run l8). The hold margin
# covers that loss. Hold repair keeps the setup margin: at a hold margin of
# 15 ps without it, setup fell from +66 to +19 ps.
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 17 -setup_margin 40
place_input_cells
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

write_stage grt
estimate_parasitics -global_routing
report_scenes $reports/grt_repair_modes.txt
report_design_area > $reports/grt_area.txt
