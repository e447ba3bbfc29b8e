# HOLD AT INPUT PORTS
source [file join [file dirname [info script]] port_hold.tcl]
port_hold_repair global_route

# HOLD CHAINS ON SETUP MISSES
# The tree stage's and this stage's hold repair pad each input's path for
# its worst hold check, at whichever corner and mode, and the padding can
# outgrow what that check needs by the time global route has run: in run
# r31 the AXI target's skid-buffer heads missed functional setup by up to
# 66.26 ps here while their worst hold check (functional, fast corner) kept
# 38.2 ps (placement estimates on the global-route database). Where a path
# misses setup, one hold cell on it goes each round, the first buffer from
# the port or else the first delay cell whose removal fits, while the worst
# hold check through that cell keeps trim_floor ps at
# each corner after losing the cell's delay there: a BUFx2 of a chain takes
# 29 to 41 ps at the slow corner and 10 to 15 at the fast one, an HB4 115
# to 120 and about 45 (counted at 40 and 15, 120 and 50). A trial that
# judged both corners by the fast one's cost removed HB4 cells whose
# slow-corner hold check then missed (-1.94 ps on r31's global-route
# database, slow corner alone).
set trim_floor 10.0
set trim_cost [dict create slow [dict create buffer 40.0 delay 120.0] fast [dict create buffer 15.0 delay 50.0]]
set trim_count 0
# remove_buffers refuses these cells (RSZ-0097: "not a buffer, functions as
# a feedthrough port buffer, or is constrained", r31), so each goes by hand:
# its loads move to its input net. A cell that drives a port stays.
proc trim_remove {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    return 0
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net == "NULL" || $out_net == "NULL" || [llength [$out_net getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return 1
}
proc trim_hold_slack {pin_name corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -through [get_pins $pin_name] -scenes $corner] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
for {set round 1} {$round <= 4} {incr round} {
  # The path objects last only until the next timing query, so each path's
  # first hold cell is read out before any slack is asked for.
  set candidates {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 500 \
                  -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    # The path's hold cells, buffers before delay cells, each in order
    # from the port
    set cells {}
    set delays {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set pin_name [get_full_name $pin]
      if {[get_ports -quiet $pin_name] ne "" || [get_property $pin direction] ne "input"} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[string match port_hold* $name] && [string match BUF* $master]} {
        lappend cells [list $name $master $pin_name buffer]
      } elseif {[string match hold* $name] && [regexp {^(BUF|HB)} $master]} {
        if {[string match HB* $master]} {
          lappend delays [list $name $master $pin_name delay]
        } else {
          lappend cells [list $name $master $pin_name buffer]
        }
      }
    }
    if {[llength $cells] + [llength $delays] > 0} {
      lappend candidates [list $endpoint $slack [concat $cells $delays]]
    }
  }
  set removals {}
  foreach candidate $candidates {
    lassign $candidate endpoint slack cells
    foreach cell $cells {
      lassign $cell name master pin_name kind
      if {[lsearch -exact $removals $name] >= 0} break
      set keep 1
      set holds {}
      foreach corner $::env(CORNERS) {
        set hold [trim_hold_slack $pin_name $corner]
        lappend holds [format "%s %.2f" $corner $hold]
        if {$hold - [dict get $trim_cost $corner $kind] < $trim_floor} {
          set keep 0
        }
      }
      if {$keep} {
        lappend removals $name
        puts [format "chain trim: %s (%s) on the path to %s at %.2f ps, hold %s ps" $name $master \
          $endpoint $slack [join $holds {, }]]
        break
      }
    }
  }
  if {[llength $removals] == 0} break
  global_route -start_incremental
  set removed 0
  foreach name $removals {
    incr removed [trim_remove $name]
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_chain_trim.rpt
  estimate_parasitics -global_routing
  incr trim_count $removed
  if {$removed == 0} break
}
puts "chain trim: $trim_count hold cells removed"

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
