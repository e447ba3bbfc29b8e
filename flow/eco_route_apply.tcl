# ECO ON THE ROUTED DATABASE, FOURTH SESSION: NEW ROUTES ON THE EDITED DATABASE
# Puts the routes that eco_route.tcl made in its scratch copy on the
# changed nets of the edited database, whose other nets kept their own
# wires, then fills. Writes the database that the finish stage starts
# from.
source $::env(SCRIPTS_DIR)/load.tcl
file delete -force $::env(RESULTS_DIR)/5_4_eco.odb
load_design 5_4_2_eco_edits.odb 5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set handle [open $::env(OBJECTS_DIR)/eco_routes.txt]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set routed 0
set replaced 0
foreach line $lines {
  lassign $line name ops
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "ECO: no net $name for its new route"
  }
  # A net that the scratch copy freed (a pin without access, or a held
  # net in an earlier attempt's violations) keeps its old wires here until
  # its new route replaces them.
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr replaced
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    switch -- [lindex $op 0] {
      path {
        set layer [$tech findLayer [lindex $op 1]]
        set next [lindex $ops [expr {$i + 1}]]
        if {[lindex $next 0] eq "rule"} {
          set rule [[$block findNonDefaultRule [lindex $next 1]] getLayerRule $layer]
          $encoder newPath $layer [lindex $op 2] $rule
          incr i
        } else {
          $encoder newPath $layer [lindex $op 2]
        }
      }
      point {
        $encoder addPoint {*}[lrange $op 1 end]
      }
      techvia {
        $encoder addTechVia [$tech findVia [lindex $op 1]]
      }
      via {
        $encoder addVia [$block findVia [lindex $op 1]]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 end]
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $op 1]]
      }
      default {
        error "ECO: route operation [lindex $op 0] of $name not handled"
      }
    }
  }
  $encoder end
  incr routed
}
puts "ECO: $routed new routes put on the edited database, $replaced of them in place of old wires"

# Every signal net with two pins or more has its wires now.
set bare 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] == "NULL"} {
    incr bare
    puts "ECO: net [$net getName] has no wires"
  }
}
if {$bare > 0} {
  error "ECO: $bare nets without wires"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
