# Placement: repair and legalization of the stitched design

source flow/setup.tcl
read_stage stitch

set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICG*_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7
set reports $flow_dir/reports
file mkdir $reports

place_input_cells
estimate_parasitics -placement
repair_design
place_input_cells
detailed_placement

# Setup repair waits for the clock tree, so the slack here is the netlist's own.
improve_placement
check_placement -verbose
global_connect

write_stage place
write_verilog $flow_dir/place.v

# Reports at the slow corner with ideal clocks
estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_worst_slack -max -digits 1 > $reports/place_slack.txt
report_tns -digits 1 >> $reports/place_slack.txt
report_worst_slack -min -digits 1 >> $reports/place_slack.txt
report_checks -path_delay max -path_group core_clk -group_path_count 40 -format end -digits 1 > $reports/place_ends.txt
report_checks -path_delay max -path_group core_clk -group_path_count 10 -fields {fanout capacitance} -digits 1 > $reports/place_paths.txt
hook routability $reports/place_routability.rpt
