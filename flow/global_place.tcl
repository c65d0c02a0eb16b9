# Global placement: port buffers and the first spread of the cells

source flow/setup.tcl
read_stage pdn

set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICG*_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7

buffer_ports

# buffer_ports leaves out the clock inputs and the inputs held by case analysis,
# so each of these gets its own buffer, which the placer puts next to its pin.
foreach port {core_clk ring_clk scan_clk test_mode scan_en} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Timing-driven and with room for routes
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_stage global_place
