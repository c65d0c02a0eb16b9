# Setup ECO on the routed layout: threshold swaps along the late paths

# Detailed routing moves setup by up to 14 ps either way against the global
# route (run l8), most on the enables of the bank gates. A regular-threshold
# cell and its low-threshold twin share one layout but for the implant, so a
# swap needs no new placement or routing and the extracted parasitics stand.
if {![info exists modes]} {
  set modes {func shift capture bist}
}
set clock_tree_built 1

source flow/setup.tcl
read_db $flow_dir/detail.odb
keep_clock_cells
source $platform/setRC.tcl

set reports $flow_dir/reports
file mkdir $reports

define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "extraction with faults: $message"
  hook extract_with_faults $platform/rcx_patterns.rules
}
write_spef $flow_dir/detail.spef
read_modes {read_spef $::flow_dir/detail.spef}
report_scenes $reports/eco_before.txt

# Setup target, in ps. A swap must leave hold at 10 ps or at the worst
# slack found before the swaps, whichever is less.
set setup_target 60

proc low_threshold {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} {
    return $twin
  }
  return ""
}

proc worst_hold {} {
  set worst {}
  foreach scene [get_scenes] {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set hold_floor [expr {min(10.0, [worst_hold])}]

# Each round swaps the cells of the paths under the target, worst first, and
# takes a swap back if it leaves hold under the floor anywhere.
set swapped {}
set undone 0
for {set round 1} {$round <= 12} {incr round} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 400 -endpoint_path_count 1 -slack_max $setup_target]
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cells [get_cells -quiet -of_objects $pin]
      if {![llength $cells]} {
        continue
      }
      set name [get_full_name $cells]
      set master [get_property $cells ref_name]
      set twin [low_threshold $master]
      if {$twin eq "" || [dict exists $swapped $name] || [[sta::sta_to_db_inst $cells] isDoNotTouch]} {
        continue
      }
      set lib_cell [lindex [get_lib_cells */$twin] 0]
      replace_cell $cells $lib_cell
      if {[worst_hold] < $hold_floor} {
        replace_cell $cells [lindex [get_lib_cells */$master] 0]
        incr undone
        dict set swapped $name undone
        continue
      }
      dict set swapped $name $master
      incr changed
    }
  }
  set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
  puts [format "round %d: %d cells to low threshold, worst setup %.1f ps" $round $changed $worst]
  if {!$changed || $worst >= $setup_target} {
    break
  }
}
puts "swapped to low threshold: [expr {[dict size $swapped] - $undone}], taken back for hold: $undone"

report_scenes $reports/eco_after.txt
write_stage route
