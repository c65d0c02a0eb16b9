# Libraries, corners and wire values shared by the layout stages

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set top $::env(TOP)
set_thread_count $::env(THREADS)

# Setup at SS, hold at FF
# The macros have a typical view only, which serves both corners under a 10% derate.
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach vt $::env(FLOW_VT) {
    foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $nldm/asap7sc7p5t_${part}_${vt}_${kit}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $nldm/$macro.lib
  }
}

proc read_stage {stage} {
  read_db $::flow_dir/$stage.odb
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
}

proc write_stage {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
}
