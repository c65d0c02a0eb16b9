# Test access port clock, the same in every mode

create_clock -name tap_tck -period 20000 [get_ports tap_tck]

set_clock_uncertainty -setup 30 [get_clocks tap_tck]
set_clock_uncertainty -hold 8 [get_clocks tap_tck]
