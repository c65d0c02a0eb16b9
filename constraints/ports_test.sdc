# Tester budgets of the shift and capture modes, each port on the clock of the
# shift group that holds its registers

source /opt/signoff/sdc.tcl

proc tester_ports {clock_name inputs outputs} {
  set clock [at_mean_arrival $clock_name]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max 1000 [get_ports $inputs]
    set_input_delay {*}$clock -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max 1000 [get_ports $outputs]
    set_output_delay {*}$clock -min 0 [get_ports $outputs]
  }
}

# Verdict pipeline
tester_ports scan_clk_g0 {ord_in_valid ord_in_data[*]} {ord_in_ready ord_out_valid ord_out_data[*] ord_out_verdict[*]}

# Live table with its retire ports, and the cancel ports
tester_ports scan_clk_g3 {ret_valid[*] ret_data[*] cxl_credit[*]} {cxl_valid[*] cxl_data[*]}

# Kill manager
tester_ports scan_clk_g2 {kill_valid kill_data[*]} {kill_ready kill_ack_valid kill_ack_data[*]}

# Ring node, on group 3's own root behind the ring clock mux
tester_ports scan_clk_ring {ring_in_valid ring_in_data[*]} {ring_out_valid ring_out_data[*]}

# Four chains a group, chain c in group c / 4
foreach group {0 1 2 3} {
  set scan_in {}
  set scan_out {}
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
  }
  tester_ports scan_clk_g$group $scan_in $scan_out
}
