# ECO ON THE ROUTED DATABASE, THIRD SESSION: DETAILED ROUTE IN A SCRATCH COPY
# Detailed routing of the nets that the timing edits (eco_repair.tcl)
# changed, from the edited database and its global routes. This session's
# database is a scratch copy and is not written: every other signal net
# keeps its wires as special wires, which the router takes as fixed
# shapes, so that it routes only the changed nets ('signoff help closing',
# ECOs). Routing them on the database itself kept every routed net in the
# router and took 32 GB at a tenth of its first round on run r25 (the r26
# record). The new routes are written to eco_routes.txt, which
# eco_route_apply.tcl puts on the edited database in a session of its own.
#
# Detailed routing on an edited database can stop in its pin access step
# on a pin that has no access point left (DRT-1231), often on a net that
# the edits did not touch (in run r19, the SE pin of a flop beside the new
# buffers). The make rule then names that pin in eco_no_access.txt and
# starts this session again: every signal net on each named pin's cell and
# its neighbours loses its wires first, so that the router reaches the pin
# afresh.
#
# A special wire carries no non-default rule, so a new route may pass a
# held net on such a rule (the tree's trunks and the clk_scan feeds) at
# the layer's own spacing, which the design rules allow.
source $::env(SCRIPTS_DIR)/load.tcl
file delete -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(OBJECTS_DIR)/eco_routes.txt
load_design 5_4_2_eco_edits.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
    set reach [expr {1.0 * $dbu}]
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

# Nets that an earlier attempt could not route past: held nets named in
# its last violations. They lose their wires here and are routed with the
# changed nets, on their own global routes.
set free_file $::env(OBJECTS_DIR)/eco_free_nets.txt
set freed 0
if {[file exists $free_file]} {
  set handle [open $free_file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $names {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "ECO: no net $name to free"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
}
puts "ECO: $freed held nets freed after an earlier attempt's violations"

# THE NETS TO ROUTE
# Every signal net without wires, each with its global route.
set to_route {}
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] == "NULL"} {
    lappend to_route $net
    if {[llength [$net getGuides]] == 0} {
      incr unguided
      if {$unguided <= 10} {
        puts "ECO: net [$net getName] has neither wires nor a global route"
      }
    }
  }
}
puts "ECO: [llength $to_route] nets to route"
if {$unguided > 0} {
  error "ECO: $unguided nets have neither wires nor a global route"
}
if {[llength $to_route] == 0} {
  error "ECO: no net to route"
}

# THE OTHER NETS HELD AS SPECIAL WIRES
# The router writes each wire segment and each via as a path of its own.
# Each segment is read back from the database (dbWire getShape, which
# gives it with its width and extensions); a via's place is the point of
# its path, and a patch rectangle's is the point before it. The parasitic
# extraction of the repair session orders the wires, so a path can start
# at a junction, or as a short, from an earlier point of its net. A
# virtual wire was not seen and stops the session.
# A patch rectangle: opcode 14 after the shape before it, with its four
# offsets from the current point as the data of that opcode and the three
# after it. The database gives no shape for it.
proc eco_wire_rect {wire last} {
  set id [expr {$last + 1}]
  while {$id < [$wire length] && ([$wire getOpcode $id] & 31) != 14} {
    incr id
  }
  if {$id + 3 >= [$wire length]} {
    error "ECO: no rectangle after shape $last of [[$wire getNet] getName]"
  }
  return [list [expr {$id + 3}] [$wire getData $id] [$wire getData [expr {$id + 1}]] \
    [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
}

# The layer that a path goes on with after a via
proc eco_via_other {via layer} {
  if {[[$via getBottomLayer] getName] eq [$layer getName]} {
    return [$via getTopLayer]
  }
  return [$via getBottomLayer]
}

proc eco_wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set places [dict create]
  set points 0
  set last -1
  set x 0
  set y 0
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        set points 0
        set layer [$decoder getLayer]
      }
      1 - 2 {
        # A path from an earlier point (a junction) or a short to one: it
        # starts there, on its own layer.
        set from [$decoder getJunctionValue]
        if {![dict exists $places $from]} {
          error "ECO: junction $from of [[$wire getNet] getName] not found"
        }
        lassign [dict get $places $from] x y
        set layer [$decoder getLayer]
        set points 1
      }
      4 - 5 {
        set id [$decoder getJunctionId]
        if {$points > 0} {
          lappend shapes [list segment $id]
        }
        lassign [$decoder getPoint] x y
        dict set places $id [list $x $y]
        incr points
        set last $id
      }
      6 {
        set via [$decoder getVia]
        lappend shapes [list via $via $x $y]
        set layer [eco_via_other $via $layer]
        set points 1
        set last [$decoder getJunctionId]
        dict set places $last [list $x $y]
      }
      7 {
        set via [$decoder getTechVia]
        lappend shapes [list techvia $via $x $y]
        set layer [eco_via_other $via $layer]
        set points 1
        set last [$decoder getJunctionId]
        dict set places $last [list $x $y]
      }
      8 {
        lassign [eco_wire_rect $wire $last] id dx1 dy1 dx2 dy2
        lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        set last $id
      }
      9 - 10 - 11 {
        # pins on the path and the rule: the shapes carry the widths
      }
      12 {
        break
      }
      default {
        error "ECO: wire operation $op of [[$wire getNet] getName] not handled"
      }
    }
  }
  return $shapes
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire == "NULL"} continue
  set boxes {}
  foreach item [eco_wire_shapes $wire] {
    if {[lindex $item 0] eq "segment"} {
      set shape [$wire getShape [lindex $item 1]]
      if {[$shape isVia]} {
        error "ECO: shape [lindex $item 1] of [$net getName] is a via where a segment was expected"
      }
      set box [$shape getBox]
      lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes $item
    }
  }
  odb::dbWire_destroy $wire
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    if {[lindex $box 0] in {via techvia}} {
      odb::dbSBox_create $swire [lindex $box 1] [lindex $box 2] [lindex $box 3] NONE
    } else {
      odb::dbSBox_create $swire {*}$box NONE
    }
    incr held_shapes
  }
  # Its global route goes too: the router reads every net's guides and
  # stops on those of a net that it does not route (DRT-0218).
  $net clearGuides
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as special wires ($held_shapes shapes)"

# The routed database keeps the access points of the router's earlier
# run. Routing again with them, the router's last step stopped on one
# (signal 11 in dbITerm::setAccessPoint), so they go, and the router
# finds its own.
set access_points 0
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
  incr access_points
}
puts "ECO: $access_points access points of the earlier route removed"

# DETAILED ROUTE
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set unrouted 0
foreach net $to_route {
  if {[$net getWire] == "NULL"} {
    incr unrouted
    puts "ECO: net [$net getName] left unrouted"
  }
}
if {$unrouted > 0} {
  error "ECO: $unrouted nets left unrouted"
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
  # A held net cannot move out of a new route's way, as it would in a full
  # route. Those that the violations name are freed in the next attempt
  # (flow.mk), which routes them again with the rest.
  set handle [open $drc_report]
  set held_names {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {srcs:(.*)} $line - sources]} continue
    foreach source [split [string trim $sources]] {
      if {![regexp {^net:(.+)$} $source - name]} continue
      set net [$block findNet $name]
      if {$net != "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}
          && $name ni $held_names} {
        lappend held_names $name
      }
    }
  }
  close $handle
  if {[llength $held_names] > 0} {
    set handle [open $free_file a]
    foreach name $held_names {
      puts $handle $name
    }
    close $handle
    puts "ECO: [llength $held_names] held nets named in the violations, freed in the next attempt: $held_names"
  }
  error "ECO: detailed routing left $violations violations"
}

# THE NEW ROUTES
# One line a net: its name, then its wire as operations for the encoder
# (eco_route_apply.tcl). A patch rectangle is kept relative to its point.
proc eco_wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set last -1
  set x 0
  set y 0
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        lassign [$decoder getPoint] x y
        lappend ops [list point $x $y]
        set last [$decoder getJunctionId]
      }
      5 {
        lassign [$decoder getPoint_ext] x y ext
        lappend ops [list point $x $y $ext]
        set last [$decoder getJunctionId]
      }
      6 {
        lappend ops [list via [[$decoder getVia] getName]]
        set last [$decoder getJunctionId]
      }
      7 {
        lappend ops [list techvia [[$decoder getTechVia] getName]]
        set last [$decoder getJunctionId]
      }
      8 {
        lassign [eco_wire_rect $wire $last] id dx1 dy1 dx2 dy2
        lappend ops [list rect $dx1 $dy1 $dx2 $dy2]
        set last $id
      }
      9 {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        set rule [$decoder getRule]
        lappend ops [list rule [[$rule getNonDefaultRule] getName]]
      }
      12 {
        break
      }
      default {
        error "ECO: wire operation $op of [[$wire getNet] getName] not handled"
      }
    }
  }
  return $ops
}

set handle [open $::env(OBJECTS_DIR)/eco_routes.tmp w]
foreach net $to_route {
  puts $handle [list [$net getName] [eco_wire_ops [$net getWire]]]
}
close $handle
file rename -force $::env(OBJECTS_DIR)/eco_routes.tmp $::env(OBJECTS_DIR)/eco_routes.txt
puts "ECO: [llength $to_route] routes written to eco_routes.txt"
