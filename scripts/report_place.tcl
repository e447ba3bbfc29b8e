# SETUP
set db_file $::env(PLACE_DB)
set sdc_file $::env(PLACE_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7

set corner SS
if {[info exists ::env(PLACE_CORNER)]} {
  set corner $::env(PLACE_CORNER)
}
foreach lib [concat [glob $platform/lib/NLDM/*_${corner}_*.lib*] [glob $platform/lib/NLDM/fakeregfile_*.lib]] {
  if {[string match *SRAM* $lib]} continue
  read_liberty $lib
}
read_db $db_file
read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -placement

puts "corner $corner"

# SLACK BY CLOCK
foreach clock {clk_lnk clk_fab clk_ring} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "clock $clock: no paths"
    exit 1
  }
  set slack [get_property [lindex $paths 0] slack]
  set period [get_property [get_clocks $clock] period]
  puts [format "clock %-8s period %7.1f ps  worst setup slack %8.1f ps (%5.1f%% of period)" \
    $clock $period $slack [expr {100.0 * $slack / $period}]]
}
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout} -digits 1

# HOLD
set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
if {[llength $paths] == 0} {
  puts "hold: no paths"
  exit 1
}
puts [format "worst hold slack %8.1f ps" [get_property [lindex $paths 0] slack]]
report_tns -min
report_checks -path_delay min -group_path_count 3 -format end
