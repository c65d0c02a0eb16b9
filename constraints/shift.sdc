# bisha_ksg scan shift mode

source constraints/clocks_test.sdc
source constraints/clock_tap.sdc

# Test clocking with the delay lines in, so the group edges arrive in turn.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/ports_test.sdc
source constraints/ports_tap.sdc
source constraints/crossings_test.sdc

# While scan_en is 1 every scan flop loads its SI pin, so its D pin is never
# sampled. Liberty keeps an unconditioned check on D, which would turn the
# stagger between groups into a hold requirement on functional paths. Paths
# into the D pins of a group that start on another group's clock, tester
# ports on that clock included, are therefore false. Chains never leave their
# group, so the shift paths into SI stay timed.
set group_clocks {0 scan_clk_g0 1 scan_clk_g1 2 scan_clk_g2 3 {scan_clk_g3 scan_clk_ring}}
dict for {group own} $group_clocks {
  set others [get_clocks [lsearch -all -inline -not -regexp [concat {*}[dict values $group_clocks]] ^([join $own |])$]]
  set unsampled [get_pins -of_objects [all_registers -clock [get_clocks $own] -cells] -filter "lib_pin_name == D"]
  set_false_path -from $others -to $unsampled
}
