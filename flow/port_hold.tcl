# HOLD AT INPUT PORTS
# Hold repair gives up on a few input ports whose registers hang on a late
# leaf of their tree (RSZ-0064 in run r20, the AXI read address's length
# into the read buffer's tail in shift). Each such path gets a chain of
# buffers at the pin along it with the most setup slack, which is on the
# port's own branch. Buffers at the register's D pin delay every path into
# it: in run r24 eleven of them on tgt_awuser[0] left the AW buffer's
# functional setup at -35.7 ps, through its other inputs.
#
# The tree stage runs this step before its own timing repair, and global
# route runs it again after its repair. In run r29 only global route ran it:
# the tree stage's hold repair had by then put delay cells on the D pins of
# the AXI target's skid-buffer head registers (107.8 ps at the slow corner
# on u_ar_buffer.head[4], behind the mux that also takes the registers'
# internal paths), and with the port chains that global route added,
# functional setup there missed by 56.68 ps.
#
# port_hold_repair placement: cells are legalized on the placement grid and
# parasitics estimated from placement; port_hold_repair global_route: the
# same inside an incremental global route.
proc port_hold_repair {stage {shared_only 0}} {
  set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] && $::env(SETUP_SLACK_MARGIN) ne "" ? $::env(SETUP_SLACK_MARGIN) : 0}]
  set port_hold_margin $::env(HOLD_SLACK_MARGIN)
  # Chains grow over several rounds, timed again after each. A BUFx2 of a
  # chain takes 29 to 41 ps at the slow corner once placed (run r31), and
  # less at the fast one, while a miss may be at either. Each round counts
  # the slow corner's gain, so that a slow-corner miss is not padded two or
  # three times over, and a fast-corner miss takes more rounds. Counted at
  # 10 ps a buffer and 30 ps of setup in one round, an AW buffer head path
  # at -93.6 ps got 11 buffers, 400 ps at the slow corner, and missed
  # functional setup by 34.9 ps (r31 trial, tree stage).
  set port_hold_cell BUFx2_ASAP7_75t_R
  set port_hold_step 30.0
  set port_hold_setup_step 40.0
  set port_hold_count 0
  set left 0
  for {set round 1} {$round <= 6} {incr round} {
    # The path objects last only until the next timing query.
    set left 0
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max $port_hold_margin] {
      set start [get_full_name [get_property $path startpoint]]
      if {[get_ports -quiet $start] eq ""} continue
      set inputs {}
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[get_ports -quiet $name] eq "" && [get_property [get_pins $name] direction] eq "input"} {
          lappend inputs $name
        }
      }
      lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $start $inputs]
    }
    set chains {}
    set taken {}
    foreach endpoint $endpoints {
      lassign $endpoint name slack start inputs
      set count [expr {int(ceil(($port_hold_margin - $slack) / $port_hold_step))}]
      set message [format "port hold: %s from %s at %.2f ps" $name $start $slack]

      # The last pin with the most setup slack
      set pin ""
      set setup -1e9
      foreach input $inputs {
        set candidate [get_property [get_pins $input] slack_max]
        if {$candidate >= $setup} {
          set setup $candidate
          set pin $input
        }
      }
      if {$pin eq "" || [lsearch -exact $taken $pin] >= 0} continue

      # Where the full margin does not fit, fewer buffers still clear the miss
      # itself if setup keeps half its margin (run r23: tgt_awuser[0] at
      # -8.4 ps with 41 ps of setup slack got none, and missed by 9.0 ps at
      # sign-off).
      if {$setup - $count * $port_hold_setup_step < $setup_margin} {
        set fitting [expr {int(floor(($setup - $setup_margin / 2.0) / $port_hold_setup_step))}]
        if {$fitting < 1 || $slack + $fitting * $port_hold_step < 0} {
          puts [format "%s, setup slack %.2f ps too small" $message $setup]
          continue
        }
        set count [expr {min($count, $fitting)}]
      }
      # With shared_only, a path whose endpoint keeps its setup margin with
      # the chain at its D pin is left to timing repair.
      if {$shared_only && [get_property [get_pins $name] slack_max] - $count * $port_hold_setup_step >= $setup_margin} {
        incr left
        continue
      }
      puts [format "%s, %d buffers at %s (setup slack %.2f ps)" $message $count $pin $setup]
      lappend taken $pin
      lappend chains [list [get_pins $pin] $count]
    }
    if {[llength $chains] == 0} break

    # insert_buffer legalizes each new cell, which needs the placer's grid
    if {$stage eq "global_route"} {
      global_route -start_incremental
    }
    detailed_placement
    foreach chain $chains {
      lassign $chain pin count
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $port_hold_cell -load_pins [list $pin] \
          -buffer_name port_hold -net_name port_hold_net
      }
      incr port_hold_count $count
    }
    detailed_placement
    if {$stage eq "global_route"} {
      global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_hold.rpt
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
  puts "port hold ($stage): $port_hold_count buffers, $left paths left to timing repair"
}
