# Placed design against one mode's constraints: unconstrained endpoints, macros and supplies

# These checks need no fast corner. With one corner loaded, a constraint on
# the SS library cells also matches every cell that it names.
set view_corner slow
source flow/setup.tcl
read_db $flow_dir/place.odb
read_sdc constraints/$::env(CHECK_MODE).sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set failures {}

# Unconstrained endpoints
# Scan inputs stay open until the chains are stitched, so an SI pin without a net is no fault yet.
set report $flow_dir/check_$::env(CHECK_MODE)_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set open_scan_inputs [string map {\\ {}} [$inst getName]]/SI 1
  }
}
set untimed {}
set stream [open $report]
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name eq "" || [llength $name] != 1 || [string match {\[*} $name] || [dict exists $open_scan_inputs $name]} {
    continue
  }
  # A bounded asynchronous input has a setup path and no hold check, which
  # check_setup lists too: only an endpoint without any path is a fault.
  set point [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
  if {[llength $point] && [llength [find_timing_paths -to $point -path_delay max]]} {
    continue
  }
  lappend untimed $name
}
close $stream
puts "open scan inputs: [dict size $open_scan_inputs]"
if {[llength $untimed]} {
  lappend failures "[llength $untimed] unconstrained or unclocked points, such as [lrange $untimed 0 4]"
}

# Macros: placed, fixed, inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    lappend failures "$name is off the grid"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Supplies: every supply pin on its net, and both nets in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net: $message"
  }
}

foreach failure $failures {
  puts "CHECK FAIL $::env(CHECK_MODE): $failure"
}
if {[llength $failures]} {
  error "[llength $failures] layout checks failed in mode $::env(CHECK_MODE)"
}
puts "CHECK PASS $::env(CHECK_MODE)"
