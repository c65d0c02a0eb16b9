# laypnr's own steps, called by name from the layout stages in flow/

namespace eval hook {}

# Tracks moved onto the rows' grid after make_tracks
proc hook::tracks {} {
  align_tracks
}

# Routability estimate of the placed design
proc hook::routability {report} {
  check_routability -report_file $report
}

# Extraction that keeps its result despite opens and shorts left by the router
proc hook::extract_with_faults {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
