# TIMING AT GLOBAL ROUTE
# Repair has run on global-route parasitics. Each corner is shown on its own,
# since the summary of the stock report mixes them.
foreach corner $::env(CORNERS) {
  puts "Route: $corner corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_latency
report_insertion
report_worst_slack -max
report_worst_slack -min
report_tns
