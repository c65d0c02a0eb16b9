# Scan stitching by location: four chains in each shift group

source flow/setup.tcl
read_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group roots
# The ring node's mux takes group 3's delayed clock in test mode, so its flops join group 3.
set roots {u_clk_mux_g0.u_mux 0 u_clk_mux_g1.u_mux 1 u_clk_mux_g2.u_mux 2 u_clk_mux_g3.u_mux 3 u_clk_mux_ring.u_mux 3}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock pin back through buffers, inverters and clock gates to its group root.
proc clock_group {iterm} {
  global roots group_of_net
  set trail {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[info exists group_of_net($key)]} {
      set group $group_of_net($key)
      break
    }
    lappend trail $key
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set group none
      break
    }
    set inst [$driver getInst]
    if {[dict exists $roots [$inst getName]]} {
      set group [dict get $roots [$inst getName]]
      break
    }
    # A clock gate is passed from its output to its clock pin.
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    if {[llength $inputs] != 1} {
      set group none
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$net eq "NULL"} {
    set group none
  }
  foreach key $trail {
    set group_of_net($key) $group
  }
  return $group
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by group
# A synchronizer's first stage goes into the chain right ahead of its second
# stage, so that no chain ends on it and its output still reaches one flop only.
set strays {}
foreach group {0 1 2 3} {
  set units($group) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] is stitched already"
  }
  set name [$inst getName]
  if {[string match *.u_second $name]} {
    set first [$block findInst [string range $name 0 end-6]first]
    if {$first ne "NULL" && [string match SDFH* [[$first getMaster] getName]]} {
      continue
    }
  }
  set members [list $inst]
  if {[string match *.u_first $name]} {
    set second [$block findInst [string range $name 0 end-5]second]
    if {$second eq "NULL"} {
      error "$name has no second stage"
    }
    lappend members $second
  }
  set groups [lsort -unique [lmap flop $members {clock_group [$flop findITerm CLK]}]]
  if {[llength $groups] != 1 || $groups eq "none"} {
    lappend strays $name
    continue
  }
  lassign [centre $inst] x y
  lappend units($groups) [list $x $y $members]
}
if {[llength $strays]} {
  error "[llength $strays] scan flops reach no single group root, such as [lrange $strays 0 4]"
}

# Order: columns of 10 um from west to east, up one column and down the next
set column [expr {10 * $dbu}]
proc path_key {unit} {
  global column
  lassign $unit x y
  set index [expr {$x / $column}]
  list $index [expr {$index % 2 ? -$y : $y}]
}

# Cuts: four chains of q or q + 1 flops, never between the stages of a synchronizer
set chains {}
foreach group {0 1 2 3} {
  set keyed [lmap unit $units($group) {list {*}[path_key $unit] $unit}]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set flops [concat {*}[lmap unit $ordered {lindex $unit 2}]]
  set total [llength $flops]
  set short [expr {$total / 4}]
  set long_left [expr {$total % 4}]
  set boundaries {0}
  set count 0
  foreach unit $ordered {
    incr count [llength [lindex $unit 2]]
    lappend boundaries $count
  }
  set start 0
  for {set part 0} {$part < 4} {incr part} {
    if {$long_left == 4 - $part} {
      set sizes [list [expr {$short + 1}]]
    } elseif {$long_left > 0} {
      set sizes [list [expr {$short + 1}] $short]
    } else {
      set sizes [list $short]
    }
    set size ""
    foreach candidate $sizes {
      if {[lsearch -exact -integer $boundaries [expr {$start + $candidate}]] >= 0} {
        set size $candidate
        break
      }
    }
    if {$size eq ""} {
      error "group $group: no cut for chain $part that keeps a synchronizer whole"
    }
    if {$size > $short} {
      incr long_left -1
    }
    lappend chains [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
  }
}

# Chain ends on the core clock: the scan ports are timed against core_clk, so a
# ring-node flop at either end of a chain would make a crossing between a port and
# the ring clock that the functional constraints leave unbounded. A core flop that
# is no synchronizer stage moves to each end that holds a ring-node flop.
proc on_ring {inst} {
  string match u_ring_node.* [$inst getName]
}
proc movable {inst} {
  set name [$inst getName]
  expr {![on_ring $inst] && ![string match *.u_first $name] && ![string match *.u_second $name]}
}
set chains [lmap chain $chains {
  if {[on_ring [lindex $chain 0]]} {
    set index [lsearch -exact [lmap inst $chain {movable $inst}] 1]
    set chain [linsert [lreplace $chain $index $index] 0 [lindex $chain $index]]
  }
  if {[on_ring [lindex $chain end]]} {
    set index [lsearch -exact [lreverse [lmap inst $chain {movable $inst}]] 1]
    set index [expr {[llength $chain] - 1 - $index}]
    set chain [linsert [lreplace $chain $index $index] end [lindex $chain $index]]
  }
  set chain
}]

# Scan-in buffers at the ports, each driving the first flop of its chain
set buffer_master [$db findMaster BUFx3_ASAP7_75t_R]
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set ties {}
foreach flops $chains index [lsearch -all $chains *] {
  set port_in [port_net "scan_in\[$index\]"]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_in
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $previous

  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_next"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The port's output buffer leaves its tie cell for the last flop of the chain.
  set port_out [port_net "scan_out\[$index\]"]
  set out_driver [driver_of $port_out]
  if {$out_driver eq "NULL" || [[$out_driver getInst] findITerm A] eq "NULL"} {
    error "scan_out\[$index\] has no output buffer"
  }
  set out_input [[$out_driver getInst] findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  if {$tie_net ne "NULL"} {
    lappend ties $tie_net
  }
}

# Tie cells and their buffers left without a load
proc sweep {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    set inputs [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    if {![string match TIE* [$master getName]] && !([llength $inputs] == 1 && [[$master findMTerm Y] ne "NULL"])} {
      break
    }
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}
set removed 0
foreach net [lsort -unique $ties] {
  incr removed [sweep $net]
}
puts "cells without a load removed: $removed"

# Checks: every scan flop on a chain, lengths within one flop in each group,
# no chain ending on a synchronizer's first stage
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "$open scan flops are on no chain"
}
set report [open $flow_dir/chains.txt w]
puts $report "# Scan chains by location: chain, position, flop instance. Position 0 takes scan_in\[chain\] through"
puts $report "# its buffer and the last position drives scan_out\[chain\]. SDFH has only QN, so the data inverts at every flop."
foreach flops $chains index [lsearch -all $chains *] {
  set group [expr {$index / 4}]
  set lengths [lmap other [lrange $chains [expr {4 * $group}] [expr {4 * $group + 3}]] {llength $other}]
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "group $group: chain lengths $lengths differ by more than one flop"
  }
  set last [[lindex $flops end] getName]
  if {[string match *.u_first $last]} {
    error "chain $index ends on the synchronizer stage $last"
  }
  foreach flop $flops position [lsearch -all $flops *] {
    puts $report "$index $position [string map {\\ {}} [$flop getName]]"
  }
  puts [format "chain %2d: group %d, %d flops, ends on %s" $index $group [llength $flops] $last]
}
close $report

write_stage stitch
