# Hand-off views of the routed block at one corner: Liberty, and the LEF abstract

set view_corner $::env(VIEW_CORNER)
set clock_tree_built 1

source flow/setup.tcl
read_db $flow_dir/route.odb
keep_clock_cells
source $platform/setRC.tcl
read_spef $flow_dir/final.spef

# The timing model counts an input's driving cell into every arc, so the
# functional constraints are read here with set_driving_cell as a no-op.
rename set_driving_cell set_driving_cell_of_block
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc

set kit [dict get {slow SS fast FF} $view_corner]
file mkdir $flow_dir/views
write_timing_model -corner $view_corner -library_name ${top}_$kit $flow_dir/views/${top}_$kit.lib

if {$view_corner eq "slow"} {
  write_abstract_lef $flow_dir/views/$top.lef
}
