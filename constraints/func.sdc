# bisha_ksg functional mode

source constraints/clocks_functional.sdc
source constraints/clock_tap.sdc

# Functional clocking: the group muxes pass core_clk and the delay lines are bypassed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/ports_functional.sdc
source constraints/ports_tap.sdc
source constraints/crossings_functional.sdc
