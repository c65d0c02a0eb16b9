# Libraries, corners and wire values shared by the layout stages

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set top $::env(TOP)
set_thread_count $::env(THREADS)

# Setup at SS, hold at SS and FF
# The macros have a typical view only, which serves both corners under a 10% derate.
foreach {corner kit} {slow SS fast FF} {
  set libs($corner) {}
  foreach vt $::env(FLOW_VT) {
    foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs($corner) $nldm/asap7sc7p5t_${part}_${vt}_${kit}_nldm_$date.lib.gz
    }
    lappend libs($corner) $nldm/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    lappend libs($corner) $nldm/$macro.lib
  }
}

# A stage that sets modes before this file times every mode at both corners,
# one scene each, and one that sets view_corner reads that corner alone. The
# others time FLOW_SDC at both corners.
if {[info exists view_corner]} {
  define_corners $view_corner
  foreach file $libs($view_corner) {
    read_liberty -corner $view_corner $file
  }
} elseif {[info exists modes]} {
  foreach file [lsort -unique [concat $libs(slow) $libs(fast)]] {
    read_liberty $file
  }
} else {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file $libs($corner) {
      read_liberty -corner $corner $file
    }
  }
}

# Tool hooks: steps that only one layout tool offers stay in its own file,
# named by FLOW_HOOKS, and a missing hook is a plain no-op.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc hook {name args} {
  if {[info commands ::hook::$name] ne ""} {
    ::hook::$name {*}$args
  }
}

# The delay lines and clock muxes are built by hand: no repair may remove or
# resize them, since the shift stagger rests on their delays.
proc keep_clock_cells {} {
  set cells [get_cells {u_scan_delay_g*.* u_clk_mux_*.*}]
  if {![llength $cells]} {
    error "no delay line or clock mux cells found"
  }
  set_dont_touch $cells
}

# Worst setup and hold slack of every scene, in ps
proc report_scenes {file} {
  set stream [open $file w]
  foreach scene [get_scenes] {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $stream [format "%-14s setup %8s  hold %8s" [get_name $scene] {*}$slacks]
  }
  close $stream
}

proc read_stage {stage} {
  read_db $::flow_dir/$stage.odb
  keep_clock_cells
  source $::platform/setRC.tcl
  if {[info exists ::modes]} {
    read_modes
  } else {
    read_sdc $::env(FLOW_SDC)
  }
}

# Scenes come first, so that the port delays that follow the tree find the
# latencies of their own mode at both corners. The parasitics script runs
# between scenes and constraints.
proc read_modes {{parasitics ""}} {
  foreach mode $::modes {
    set_mode $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::libs($corner)
    }
  }
  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  } elseif {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  foreach mode $::modes {
    read_sdc -mode $mode constraints/$mode.sdc
  }
}

# Clock arrival at the register clock pins of each shift group, from the
# chain lists: insertion and skew in func, the group offsets in shift.
proc report_clock_groups {file} {
  set group_of {}
  set chains [open $::flow_dir/chains.txt]
  foreach line [split [read $chains] \n] {
    if {[llength $line] == 3 && [string index $line 0] ne "#"} {
      dict set group_of [lindex $line 2] [expr {[lindex $line 0] / 4}]
    }
  }
  close $chains
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [string range $name 0 [string last / $name]-1]
    if {[dict exists $group_of $inst]} {
      dict lappend pins [dict get $group_of $inst] $pin
    } elseif {[string match u_tap.* $inst]} {
      dict lappend pins tap $pin
    }
  }
  set stream [open $file w]
  foreach {mode clock_pattern} {func core_clk shift {scan_clk_\w+}} {
    if {$mode ni $::modes} {
      continue
    }
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set spans {}
      foreach group {0 1 2 3} {
        set early {}
        set late {}
        foreach pin [dict get $pins $group] {
          set text [with_output_to_variable report [list report_arrival -scene $scene -digits 2 $pin]]
          foreach {match clock from to} [regexp -all -inline "\\(($clock_pattern) \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $report] {
            lappend early $from
            lappend late $to
          }
        }
        set first [tcl::mathfunc::min {*}$early]
        set last [tcl::mathfunc::max {*}$late]
        dict set spans $group [list $first $last]
        puts $stream [format "%-6s %-4s group %d: %5d pins, rise at %8.1f to %8.1f ps, skew %6.1f ps" \
          $mode $corner $group [llength [dict get $pins $group]] $first $last [expr {$last - $first}]]
      }
      set all_first [tcl::mathfunc::min {*}[lmap {group span} $spans {lindex $span 0}]]
      set all_last [tcl::mathfunc::max {*}[lmap {group span} $spans {lindex $span 1}]]
      puts $stream [format "%-6s %-4s all groups: rise at %8.1f to %8.1f ps, spread %6.1f ps" $mode $corner $all_first $all_last [expr {$all_last - $all_first}]]
      if {$mode eq "shift"} {
        foreach group {1 2 3} {
          set gap [expr {[lindex [dict get $spans $group] 0] - [lindex [dict get $spans [expr {$group - 1}]] 1]}]
          puts $stream [format "%-6s %-4s offset group %d to %d: %6.1f ps (earliest of %d less latest of %d)" $mode $corner [expr {$group - 1}] $group $gap $group [expr {$group - 1}]]
        }
      }
    }
  }
  close $stream
}

# Each input port's single load goes next to its pin, so that the wire
# between pin and cell stays short. The block's Liberty view lumps that wire
# into the pin's capacitance, and the top's timing of a long one differs from
# flat timing: 6.3 ps at kill_valid in the views of run r6, whose buffer the
# placer had put 87 um from its pin. Outputs keep their drivers where repair
# put them, since the view's output arcs include the wire (within 0.7 ps of
# flat timing in r6), and drivers at the pins cost the verdict outputs 27 ps
# of setup (run l7a). The clock inputs keep the roots of their trees. The
# stage's legalization follows.
proc place_input_cells {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clock_ports {core_clk ring_clk scan_clk tap_tck}
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
      continue
    }
    set cells [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm getInst
    }]
    if {[llength $cells] != 1} {
      continue
    }
    set inst [lindex $cells 0]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst isDoNotTouch]} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  puts "input cells placed at their pins: $moved"
}

proc write_stage {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
}
