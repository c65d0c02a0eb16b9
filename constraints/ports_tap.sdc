# Test access port, a quarter of the TCK period each way in every mode

set tck [at_mean_arrival tap_tck]
set_input_delay {*}$tck -max 5000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tck -max 5000 [get_ports tap_tdo]
set_output_delay {*}$tck -min 0 [get_ports tap_tdo]
