# Reports of the routed design on extracted parasitics, every mode at SS and FF

set modes {func shift capture bist}
set clock_tree_built 1

source flow/setup.tcl
read_db $flow_dir/route.odb
keep_clock_cells
source $platform/setRC.tcl

set reports $flow_dir/reports
file mkdir $reports

# ASAP7 has one set of extraction rules, for both corners.
define_process_corner -ext_model_index 0 X
# Shorts that the router leaves stop a plain extraction; the hook then keeps
# the parasitics of the layout as it stands, faults and all.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "extraction with faults: $message"
  hook extract_with_faults $platform/rcx_patterns.rules
}
write_spef $flow_dir/final.spef
read_modes {read_spef $::flow_dir/final.spef}

report_scenes $reports/final_modes.txt
report_clock_groups $reports/final_clocks.txt
foreach scene [get_scenes] {
  set name [get_name $scene]
  report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 1 > $reports/final_${name}_setup.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $reports/final_${name}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# Constraints of each mode as the routed design reads them
file mkdir $flow_dir/views
foreach mode $modes {
  write_sdc -mode $mode $flow_dir/views/$top.$mode.sdc
}

# Area, cells and threshold flavours
report_design_area > $reports/final_area.txt
set block [ord::get_db_block]
set counts {cells 0 fill 0 tap 0 macros 0 slvt 0 lvt 0 rvt 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
  } elseif {[string match FILLER* $master] || [string match DECAP* $master]} {
    dict incr counts fill
  } elseif {[string match TAPCELL* $master]} {
    dict incr counts tap
  } else {
    dict incr counts cells
    switch -glob $master {
      *_ASAP7_75t_SL {dict incr counts slvt}
      *_ASAP7_75t_L {dict incr counts lvt}
      default {dict incr counts rvt}
    }
  }
}
set stream [open $reports/final_cells.txt w]
dict for {kind count} $counts {
  puts $stream [format "%-7s %7d" $kind $count]
}
puts $stream [format "SLVT share of the cells: %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $stream

write_verilog $flow_dir/views/$top.v
