# gatesyn script for bisha_ksg: gatesyn tools/synth.tcl OUT_DIR
# The rest comes from the environment that tools/tools.mk exports.

set out [lindex $argv 0]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set_thread_count $::env(THREADS)

# Slow corner, every flavour in SYNTH_VT
# The first library read sets the units, so the macros go last.
set libs {}
foreach vt $::env(SYNTH_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $nldm/asap7sc7p5t_${part}_${vt}_SS_nldm_$date.lib.gz
  }
  lappend libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  lappend libs $nldm/$macro.lib
}
read_liberty $libs
read_lef $platform/lef/asap7_tech_1x_201209.lef

# Flops must map to DFFHQN, which the scan swap turns into SDFH.
# DFFHQx4 and DFFLQx4 have no scan twin, scan cells and clock gates come
# only from the source, and the x1p/xp cells stay out as in the platform.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers stay by name and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) -include rtl {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -format end > $out/ends.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist -flat $out/$::env(TOP).v
