# Shift-clock arrival at every scan group register, one corner per session

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner $::env(OFFSET_CORNER)
set_thread_count $::env(THREADS)

# Libraries of one corner, every threshold flavour
foreach {vt suffix} {RVT R LVT L SLVT SL} {
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $nldm/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $nldm/$macro.lib
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(OFFSET_DEF)

read_sdc constraints/shift.sdc

# This timer passes no edge through a clock gate whose test enable is held at
# 1, which would leave every gated flop without an arrival. Held at 0 here,
# with the functional enable free, the gate passes the edge on the same CLK to
# GCLK arc that it uses in shift.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
if {[llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
}
source $platform/setRC.tcl
if {$::env(OFFSET_SPEF) ne ""} {
  read_spef $::env(OFFSET_SPEF)
} elseif {$::env(OFFSET_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# One line per register clock pin: clock, cell master, pin, earliest and latest rising arrival in ps
set stream [open $::env(OFFSET_REPORT) w]
puts $stream "corner $corner"
foreach clock {scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3 scan_clk_ring} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $stream "arrival $clock $master [get_full_name $pin] $early $late"
  }
}
# Each delay line: latest rising and falling edge at the end of the line
# (bypass input B1) and latest falling edge at its start (bypass input A1)
set period [get_property [get_clocks scan_clk] period]
foreach group {1 2 3} {
  set stages [llength [get_cells -quiet u_scan_delay_g$group.g_stage*]]
  set end [get_pins u_scan_delay_g$group.u_bypass.u_mux/B1]
  set start [get_pins u_scan_delay_g$group.u_bypass.u_mux/A1]
  puts $stream "line g$group $stages [get_property $end arrival_max_rise] [get_property $end arrival_max_fall]\
    [get_property $start arrival_max_fall] $period"
}

# scan_en at the scan flops, the late side of the protocol
# Case analysis holds scan_en in every mode, so its buffer tree is never timed
# there. Here it is launched from the falling edge of scan_clk with no delay,
# and each SE pin's setup slack is read against the next rising edge. The
# bypass is no longer held, so each flop's capture edge is the earlier of its
# two clock paths.
unset_case_analysis [get_ports scan_en]
if {[llength $gate_enables]} {
  unset_case_analysis $gate_enables
}
set_input_delay 0 -clock scan_clk -clock_fall [get_ports scan_en]
set worst {}
set worst_pin {}
set count 0
# The clock gates' test enables count too: a gate whose SE falls late
# passes the capture edge whatever its functional enable.
set enable_pins [concat [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SE"] $gate_enables]
foreach pin $enable_pins {
  set slack [get_property $pin slack_max]
  incr count
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
puts $stream "scan_en $count $worst $worst_pin"
puts $stream "end"
close $stream
