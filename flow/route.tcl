# Filler and detailed route

set modes {func}
set clock_tree_built 1

source flow/setup.tcl
read_stage grt

set reports $flow_dir/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Fill goes in ahead of the route, so that the router sees every row full.
# Each threshold flavour needs fill of its own implant, so both are named.
set fill_cells {}
foreach vt $::env(FLOW_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

global_route -congestion_report_file $reports/route_congestion.rpt
# Wires start on M2, as the global route does. Given M1, the router joined
# pairs of pin vias with short M1 jumpers off the pins' centre lines, which
# widened M1 over the cells' V0 cuts (V0.M1.AUX.3) and gave M1 corner spacing faults.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
global_connect

write_stage detail
