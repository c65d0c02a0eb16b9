# Power grid from the rails up to the bump straps on M9

source flow/setup.tcl
read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 follow the rows, M5 and M6 are the kit's stock straps, M7 and M8
# spread the current, and M9 carries a bundle of VDD straps and one of VSS straps under each bump column.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Bumps lie on a 50 um grid from (25, 25) on the die, VDD where the column and
# row numbers add up to an even number. A straight strap under a column would
# join both rails, so each column gets a pair of bundles: VDD west of the bump
# centre, VSS east of it. The deck allows M9 wires of 2 um at most, so each
# bundle is three 2 um straps on a 4.4 um pitch (the grid builder drops a strap
# at closer spacing), and VSS lies 14 um east of VDD.
set bump_pitch 50.0
set bump_origin 25.0
set strap_count 3
set strap_width 2.0
set strap_pitch 4.4
set rail_offset 14.0
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
for {set strap 0} {$strap < $strap_count} {incr strap} {
  set centre [expr {$bump_origin - $rail_offset / 2 + ($strap - ($strap_count - 1) / 2.0) * $strap_pitch}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$rail_offset - $strap_width}] \
    -pitch $bump_pitch -offset [expr {$centre - $core_left}]
}

# Cut pitches keep the V6 and V8 arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: their M4 supply bars join M5 straps of their own
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Every supply pin on its net, and both nets in one piece
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $loose]} {
  error "[llength $loose] supply pins are on no net, such as [lrange $loose 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
