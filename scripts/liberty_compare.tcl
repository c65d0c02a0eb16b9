# Port timing of the block at one corner, flat or as its Liberty model, one session each

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner $::env(COMPARE_CORNER)
set view $::env(COMPARE_VIEW)
sta::set_thread_count $::env(THREADS)

# Libraries of one corner
foreach vt $::env(FLOW_VT) {
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $nldm/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $nldm/$macro.lib
}

# The flat block with its parasitics, or the model in a wrapper with the same ports
if {$view eq "flat"} {
  read_verilog $::env(COMPARE_NETLIST)
  link_design $::env(TOP)
  read_spef $::env(COMPARE_SPEF)
} else {
  read_liberty $::env(COMPARE_LIB)
  read_verilog $::env(COMPARE_NETLIST)
  link_design $::env(TOP)_box
}

# The port delays count from the clock edge at the port in both views: the
# tree is not declared built, so the functional constraints name no register
# as reference, and the clocks are propagated only once they are read.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The model's delay arcs are written without the derates and its check arcs
# with them, so the functional constraints' global derate applies to it as to
# any cell. A session without derate on the model shows what a top that
# leaves the block underated would read.
if {$view eq "model" && !$::env(COMPARE_DERATE_MODEL)} {
  set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_block]
}

# One line per port, unread inputs aside, and, flat, the mean latency of each clock at its registers
set stream [open $::env(COMPARE_REPORT) w]
puts $stream "view $view corner $corner"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc by_name {ports} {
  lsort [lmap port $ports {get_full_name $port}]
}
foreach port [by_name [all_inputs]] {
  if {$port in $clock_ports} {
    continue
  }
  set net [get_nets -quiet $port]
  if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
    puts $stream "unread $port"
    continue
  }
  set pin [sta::get_port_pin_error port $port]
  puts $stream "input $port [get_property $pin slack_max] [get_property $pin slack_min]"
}
foreach port [by_name [all_outputs]] {
  set pin [sta::get_port_pin_error port $port]
  set late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
  puts $stream "output $port [get_property $pin slack_max] [get_property $pin slack_min] $late $early"
}
if {$view eq "flat"} {
  foreach clock {core_clk ring_clk tap_tck} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      incr count
    }
    if {$count} {
      puts $stream "latency $clock $count [expr {$sum / $count}]"
    }
  }
}
puts $stream "end"
close $stream
