# ECO ON THE ROUTED DATABASE, THIRD SESSION
# Detailed routing of the nets that the timing edits (eco_repair.tcl)
# changed, from the edited database and its global routes, then fill.
# Writes the database that the finish stage starts from.
#
# Detailed routing on an edited database can stop in its pin access step
# on a pin that has no access point left (DRT-1231), often on a net that
# the edits did not touch (in run r19, the SE pin of a flop beside the new
# buffers). The make rule then names that pin in eco_no_access.txt and
# starts this session again: every signal net on each named pin's cell
# loses its wires first, so that the router can reach the pin afresh.
source $::env(SCRIPTS_DIR)/load.tcl
file delete -force $::env(RESULTS_DIR)/5_4_eco.odb
load_design 5_4_2_eco_edits.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Wires of the cells named in the list of pins without access.
set list_file $::env(OBJECTS_DIR)/eco_no_access.txt
set freed 0
if {[file exists $list_file]} {
  set handle [open $list_file]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin $pins {
    if {$pin eq ""} continue
    # The router names the pin as inst/PIN, with the database's own
    # escapes in the instance name.
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst == "NULL"} {
      error "ECO: no cell $inst_name for the pin without access $pin"
    }
    # The cell's own nets and those of its neighbours, whose short wires
    # on the lower layers can cover every access point of the pin.
    set box [$inst getBBox]
    set reach [expr {1.0 * [$block getDbUnitsPerMicron]}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
          || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getWire] != "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
    }
    puts "ECO: wires of the nets on $inst_name and its neighbours removed (pin $pin without access)"
  }
}
puts "ECO: $freed nets freed for the pins without access"

# Every net without wires needs its global route.
set unguided 0
set to_route 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] == "NULL"} {
    incr to_route
    if {[llength [$net getGuides]] == 0} {
      incr unguided
      if {$unguided <= 10} {
        puts "ECO: net [$net getName] has neither wires nor a global route"
      }
    }
  }
}
puts "ECO: $to_route nets to route"
if {$unguided > 0} {
  error "ECO: $unguided nets have neither wires nor a global route"
}

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
# The router's last report lists what is left; the ECO must route clean.
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
} else {
  error "ECO: detailed routing wrote no report at $drc_report"
}
puts "ECO: $violations routing violations left"
if {$violations > 0} {
  error "ECO: detailed routing left $violations violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
