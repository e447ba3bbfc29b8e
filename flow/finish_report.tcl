# TIMING BY CORNER
# The final report reads the SPEF once for all corners. Read for each, as
# sign-off does, the fast corner's hold comes out a few ps different.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  puts "Finish: $corner corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_latency
report_insertion
report_worst_slack -max
report_worst_slack -min
report_tns
