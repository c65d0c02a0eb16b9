# Floorplan: outline, macros, keep-outs, pins and taps

source flow/setup.tcl
read_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline, frozen with the RTL
# The core was sized once, from the netlist of the RTL freeze, to 54% starting
# utilization at 1.6:1. It is now fixed in rows and sites, so that a later
# synthesis or repair change can't move the die; the netlist's own figure is
# only printed beside it.
set rows 626
set sites 5001
set core_space 1.08

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.270
set site_width 0.054
set sized_core [expr {($cell_area + $macro_area) / 0.54}]
set sized_rows [expr {int(ceil(sqrt($sized_core / 1.6) / $row_height))}]
puts [format "outline: frozen at %d rows and %d sites; this netlist alone would give %d rows" $rows $sites $sized_rows]

initialize_floorplan -rows $rows -sites $sites -core_space $core_space -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
hook tracks

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, start utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# Macros by query
# Every fakeram has its pins on the west edge of its R0 view, so MY faces them east.
proc macro_of {wrapper} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $wrapper.u_macro]
  if {[llength $found] != 1} {
    error "no single macro under $wrapper: $found"
  }
  return [lindex $found 0]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# place_macro puts the pins on tracks, which can push a macro flush with an
# edge a few nanometres out of the core: step it back in where that happens.
proc put_macro {name x y orientation} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set right [expr {max(0, [$box xMax] - [$core xMax]) / double($dbu)}]
    set top [expr {max(0, [$box yMax] - [$core yMax]) / double($dbu)}]
    if {$right == 0 && $top == 0} {
      break
    }
    set x [expr {$x - $right - 0.024 * ($right > 0)}]
    set y [expr {$y - $top - 0.024 * ($top > 0)}]
  }
  $inst setPlacementStatus FIRM
}

set halo 2.0

# West column: account low, symbol high, the ring_in gap between them
set account [macro_of u_sram_account]
set symbol [macro_of u_sram_symbol]
lassign [macro_size $account] account_width account_height
lassign [macro_size $symbol] symbol_width symbol_height
put_macro $account $core_left $core_bottom MY
put_macro $symbol $core_left [expr {$core_top - $symbol_height}] MY
set ring_gap_low [expr {$core_bottom + $account_height}]
set ring_gap_high [expr {$core_top - $symbol_height}]
set west_edge [expr {$core_left + max($account_width, $symbol_width)}]

# North band: four mirrored pairs of banks, each pair facing its own channel
# The pairs of banks 0 to 3 stand west and those of banks 4 to 7 east,
# around the clock and test pins in the north centre.
set bank_width [lindex [macro_size [macro_of u_sram_bank0]] 0]
set bank_height [lindex [macro_size [macro_of u_sram_bank0]] 1]
set symbol_channel 10.0
set centre_gap 14.0
set band [expr {$core_right - $west_edge - $symbol_channel - $centre_gap}]
set bank_channel [expr {min(12.0, ($band - 8 * $bank_width - 2 * $halo) / 4.0)}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set bank_y [expr {$core_top - $bank_height}]
set pair_x [list \
  [expr {$west_edge + $symbol_channel}] \
  [expr {$west_edge + $symbol_channel + $pair_width + $halo}] \
  [expr {$core_right - 2 * $pair_width - $halo}] \
  [expr {$core_right - $pair_width}]]
foreach pair {0 1 2 3} x [lrange $pair_x 0 3] {
  put_macro [macro_of u_sram_bank[expr {2 * $pair}]] $x $bank_y MY
  put_macro [macro_of u_sram_bank[expr {2 * $pair + 1}]] [expr {$x + $bank_width + $bank_channel}] $bank_y R0
}
set north_gap_low [expr {[lindex $pair_x 1] + $pair_width}]
set north_gap_high [lindex $pair_x 2]

# Cancel queues: two mirrored pairs in the south-east, port 3 furthest east
set queue [macro_of u_sram_queue0]
lassign [macro_size $queue] queue_width queue_height
set queue_channel 12.0
set queue_pair [expr {2 * $queue_width + $queue_channel}]
set queue_y [expr {$core_bottom + 12.0}]
foreach pair {0 1} x [list [expr {$core_right - 2 * $queue_pair - $halo}] [expr {$core_right - $queue_pair}]] {
  put_macro [macro_of u_sram_queue[expr {2 * $pair}]] $x $queue_y MY
  put_macro [macro_of u_sram_queue[expr {2 * $pair + 1}]] [expr {$x + $queue_width + $queue_channel}] $queue_y R0
}

# Register-file pin access
# A register file's M4 pins are 24 nm long and end 24 nm short of its M4
# supply bars. Where an M3 or M5 track crosses a pin, the router drops its via
# there, and the via's M4 enclosure reaches the bar. Each copy is therefore
# moved by the smallest step that leaves every M3 and M5 track outside its pin
# edge, so the via lands outside the macro and an M4 stub enters the pin.
# The step depends on each copy's position against both grids.
proc track_xs {layer_name low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
  lmap x [$grid getGridX] {
    if {$x < $low || $x > $high} continue
    set x
  }
}

proc pin_span {inst} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend low [$box xMin]
    lappend high [$box xMax]
  }
  list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

proc tracks_over_pins {inst shift} {
  lassign [pin_span $inst] low high
  set crossing 0
  foreach layer_name {M3 M5} {
    incr crossing [llength [track_xs $layer_name [expr {$low + $shift}] [expr {$high + $shift}]]]
  }
  return $crossing
}

# One period of both grids (144 nm) holds a clear place for every copy.
foreach index {0 1 2 3} {
  set inst [[ord::get_db_block] findInst [macro_of u_sram_queue$index]]
  set best {}
  for {set distance 0} {$distance <= 144 && $best eq ""} {incr distance} {
    foreach step [lsort -unique [list [expr {-$distance}] $distance]] {
      set box [$inst getBBox]
      set core [[ord::get_db_block] getCoreArea]
      if {[$box xMin] + $step < [$core xMin] || [$box xMax] + $step > [$core xMax]} continue
      if {$best eq "" && [tracks_over_pins $inst $step] == 0} {
        set best $step
      }
    }
  }
  if {$best eq ""} {
    error "no step within one track period clears the pins of [$inst getName]"
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $best}] $y
  $inst setPlacementStatus FIRM
  puts "pin access: [$inst getName] moved by $best database units"
}

# Keep-outs: no rows within the halo of a macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Pins
# South edge in the crossbar's order east of the west column, each pin on the M5 track nearest its even share.
# Ranges in the order file are written first:last, in either direction.
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set south {}
set order [open constraints/crossbar_pin_order.txt]
foreach line [split [read $order] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend south "$bus\[$bit\]"
    }
  } else {
    lappend south $line
  }
}
close $order

# Pins sit on tracks: M5 for the horizontal edges, M4 for the vertical ones.
proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

set south_first [expr {$west_edge + $halo}]
set south_pitch [expr {($core_right - $south_first) / [llength $south]}]
foreach pin $south index [lsearch -all $south *] {
  set x [on_track [expr {$south_first + ($index + 0.5) * $south_pitch}] 0.012 0.048]
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
}

proc port_bits {pattern} {
  lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]
}

# Ring in on the west edge in the gap between the account and symbol macros, ring out on the east
set ring_in [port_bits ring_in_*]
set ring_pitch [expr {($ring_gap_high - $ring_gap_low) / ([llength $ring_in] + 1)}]
foreach pin $ring_in index [lsearch -all $ring_in *] {
  set y [on_track [expr {$ring_gap_low + ($index + 1) * $ring_pitch}] 0.012 0.048]
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
}
set ring_out [port_bits ring_out_*]
set ring_low [expr {$queue_y + $queue_height + $halo}]
set ring_pitch [expr {($bank_y - $halo - $ring_low) / ([llength $ring_out] + 1)}]
foreach pin $ring_out index [lsearch -all $ring_out *] {
  set y [on_track [expr {$ring_low + ($index + 1) * $ring_pitch}] 0.012 0.048]
  place_pin -pin_name $pin -layer M4 -location [list $die_right $y] -force_to_die_boundary
}

# Clocks and test pins in the north centre
set north {}
foreach pattern {core_clk ring_clk scan_clk rst_n ring_rst_n test_mode scan_en scan_in* scan_out* tap_*} {
  lappend north {*}[port_bits $pattern]
}
set north_pitch 0.48
set north_first [expr {($north_gap_low + $north_gap_high - ([llength $north] - 1) * $north_pitch) / 2}]
foreach pin $north index [lsearch -all $north *] {
  set x [on_track [expr {$north_first + $index * $north_pitch}] 0.012 0.048]
  place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -force_to_die_boundary
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

write_stage floorplan
