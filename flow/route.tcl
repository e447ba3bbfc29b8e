# HOLD AT INPUT PORTS
source [file join [file dirname [info script]] port_hold.tcl]
port_hold_repair global_route

# HOLD AT OUTPUT PORTS
# The same at output ports fed from an early leaf (scan_out in shift, run
# r21): buffers go between the port and its driver. This step was added
# while r21's global route ran, so a failure is reported and the stage goes
# on with the residue shown below.
set output_hold_count 0
if {[catch {
  set outputs {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $port_hold_margin] {
    set end [get_full_name [get_property $path endpoint]]
    if {[get_ports -quiet $end] eq ""} continue
    lappend outputs [list $end [get_property $path slack]]
  }
  set chains {}
  foreach output $outputs {
    lassign $output name slack
    set count [expr {int(ceil(($port_hold_margin - $slack) / $port_hold_step))}]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_ports $name]] 0] slack]
    set message [format "port hold: output %s at %.2f ps" $name $slack]
    if {$setup - $count * $port_hold_setup_step < $::env(SETUP_SLACK_MARGIN)} {
      puts [format "%s, setup slack %.2f ps too small" $message $setup]
      continue
    }
    puts "$message, $count buffers"
    lappend chains [list $name $count]
  }
  if {[llength $chains] > 0} {
    set ::output_hold_open 1
    global_route -start_incremental
    detailed_placement
    foreach chain $chains {
      lassign $chain name count
      for {set index 0} {$index < $count} {incr index} {
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        set net [$net getName]
        insert_buffer -net $net -buffer_cell $port_hold_cell \
          -buffer_name output_hold -net_name output_hold_net
      }
      incr output_hold_count $count
    }
    detailed_placement
    set ::output_hold_open 0
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_output_hold.rpt
    estimate_parasitics -global_routing
  }
} message]} {
  puts "port hold: output ports not repaired: $message"
  if {[info exists ::output_hold_open] && $::output_hold_open} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}
puts "port hold: $output_hold_count buffers at output ports"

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
