# Clock trees: four group roots, the ring root and the TAP clock

source flow/setup.tcl
read_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICG*_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7

# The platform's clock wire estimate is far above M5's, where the trunks run.
set_wire_rc -clock -layer M5

# Roots: the group and ring muxes, and the TAP's port
set roots {}
foreach mux {u_clk_mux_g0 u_clk_mux_g1 u_clk_mux_g2 u_clk_mux_g3 u_clk_mux_ring} {
  lappend roots [[[$block findInst $mux.u_mux] findITerm Y] getNet]
}
lappend roots [[$block findBTerm tap_tck] getNet]
set root_names [lmap net $roots {$net getName}]

# Macro clock pins leave their root before the tree is built. The tree
# builder would give them a tree of their own, clocked well apart from the
# registers that they talk to.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $root_names} {
      continue
    }
    lappend macro_clocks $iterm [$net getName]
    $iterm disconnect
  }
}
puts "macro clock pins set aside: [expr {[llength $macro_clocks] / 2}]"

# Trees behind the clock gates first, so that the group trees see their delays
# and balance each gated branch with the registers clocked straight from the root.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock gates: [llength $gated_nets]"
# Tree buffers are sized to their loads. BUFx2 and BUFx3 in the trunks
# (first trial, run l8) slowed the group trees and spread their leaves by up
# to 90 ps, so the smallest tree buffer is BUFx4. The slew target stays
# under the 60 ps clock-pin limit at TT with room for the SS corner.
set cts_slew 55
set tree_cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_cells -max_slew $cts_slew
clock_tree_synthesis -clk_nets $root_names -root_buf BUFx12f_ASAP7_75t_R -buf_list $tree_cells -max_slew $cts_slew

# Leaf nets under each root: nets that reach register clock pins, by root
proc clock_root {net} {
  global root_names
  while {$net ne "NULL" && [$net getName] ni $root_names} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs [lmap pin [[$driver getInst] getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  expr {$net eq "NULL" ? "" : [$net getName]}
}

set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$net getName] [list [clock_root $net] [[$iterm getInst] getLocation]]
    }
  }
}

# Each macro clock pin gets a buffer of its own beside the nearest leaf of its
# root: the same cell as that leaf's buffer, fed from the same net, so the
# macro is clocked with the registers around it. Hung on the leaf itself, a
# macro's 25 fF clock pin raised that leaf's slew to 150 ps at SS, where
# sign-off allows 60 ps at the typical corner.
foreach {iterm root} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf leaf_root location
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root for [[$iterm getInst] getName]"
  }

  set leaf_buffer ""
  foreach pin [[$block findNet $best] getITerms] {
    if {[$pin isOutputSignal]} {
      set leaf_buffer [$pin getInst]
    }
  }
  # A leaf driven straight from its root's mux feeds the buffer itself.
  if {$leaf_buffer ne "" && [string match BUF* [[$leaf_buffer getMaster] getName]]} {
    set feed [[$leaf_buffer findITerm A] getNet]
    set master [$leaf_buffer getMaster]
  } else {
    set feed [$block findNet $best]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  }
  set macro [$iterm getInst]
  set wrapper [string range [$macro getName] 0 [expr {[string last . [$macro getName]] - 1}]]
  set pin_name [[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $master $wrapper.u_${pin_name}_buffer]
  set net [odb::dbNet_create $block $wrapper.macro_$pin_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [expr {$leaf_buffer eq "" ? [list $x $y] : [$leaf_buffer getLocation]}] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s: own %s on %s, the feed of leaf %s, %.1f um away" [$macro getName] $pin_name [$master getName] [$feed getName] \
    $best [expr {$best_distance / double($dbu)}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_stage cts
write_verilog $flow_dir/cts.v

# Reports: insertion delay and skew of each tree in functional mode
estimate_parasitics -placement
report_clock_latency > $reports/cts_latency.txt
report_clock_skew >> $reports/cts_latency.txt
report_clock_skew -hold >> $reports/cts_latency.txt
report_worst_slack -max -digits 1 > $reports/cts_slack.txt
report_tns -digits 1 >> $reports/cts_slack.txt
report_worst_slack -min -digits 1 >> $reports/cts_slack.txt
