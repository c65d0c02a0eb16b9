# bisha_ksg scan capture mode

source constraints/clocks_test.sdc
source constraints/clock_tap.sdc

# Test clocking with the delay lines bypassed, so every group takes the capture edge at once.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/ports_test.sdc
source constraints/ports_tap.sdc
source constraints/crossings_test.sdc
