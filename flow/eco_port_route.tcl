# ECO ON THE ROUTED DATABASE: PORT ROUTES REBUILT
# Sourced by eco_swap_apply.tcl, in a session without the timer or the
# global router. For each port that ECO_PORT_ROUTES names (config.mk gives
# the reason), the route from its M6 pin is rebuilt without the router's
# M7 jog: the router reached the pin through a V6 cut in the pin, a short
# M7 wire and a second V6 cut down to an M6 track, and the technology LEF
# allows 0.034 um between the two cuts where the deck wants 0.045
# (V6.S.1-2-3). The rebuilt route keeps every other wire and via of the
# net, leaves out the jog, the M6 stub and the V5 cut below it, and
# carries the net's M5 wire on up to the pin's centre line, where a V5 cut
# lands it on the pin. A route without such a jog is left alone, and one
# with the jog but another shape below it stops the script.
proc port_route_decode {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set vias {}
  set layer ""
  set points {}
  set last {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 {
        if {[llength $points] > 1} {
          lappend paths [list $layer $points]
        }
        set layer [[$decoder getLayer] getName]
        set points {}
      }
      4 {
        set last [$decoder getPoint]
        lappend points $last
      }
      7 {
        set via [$decoder getTechVia]
        lappend vias [list [$via getName] {*}$last]
        # The path goes on from the via on its other layer.
        if {[llength $points] > 1} {
          lappend paths [list $layer $points]
        }
        if {[[$via getBottomLayer] getName] eq $layer} {
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$via getBottomLayer] getName]
        }
        set points [list $last]
      }
      9 - 10 {
        # A pin on the path: connectivity only.
      }
      8 {
        # A patch rectangle: the rebuilt route leaves the patches out and
        # is checked at sign-off.
      }
      12 {
        break
      }
      default {
        error "ECO: port route: wire operation $op not handled"
      }
    }
  }
  if {[llength $points] > 1} {
    lappend paths [list $layer $points]
  }
  return [list $paths $vias]
}

proc port_route_rebuild {block name} {
  set tech [ord::get_db_tech]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: port route: no port $name"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1 || [[[lindex $boxes 0] getTechLayer] getName] ne "M6"} {
    error "ECO: port route: $name is not one M6 pin"
  }
  set pin [lindex $boxes 0]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "ECO: port route: net of $name has no wires"
  }
  lassign [port_route_decode $wire] paths vias
  # The jog: two V6 cuts closer than a cut and the deck's spacing.
  set v6 {}
  foreach via $vias {
    if {[lindex $via 0] eq "VIA67"} {
      lappend v6 $via
    }
  }
  set reach [expr {round(0.077 * [$block getDbUnitsPerMicron])}]
  # A route without the jog (another run's) is left as it is; the deck
  # judges it at sign-off.
  if {[llength $v6] != 2} {
    puts "ECO: port route: $name has [llength $v6] V6 cuts and no jog; left as routed"
    return 0
  }
  lassign [lindex $v6 0] - x1 y1
  lassign [lindex $v6 1] - x2 y2
  if {$x1 != $x2 || abs($y1 - $y2) >= $reach} {
    puts "ECO: port route: the V6 cuts of $name at ($x1 $y1) and ($x2 $y2) are no jog; left as routed"
    return 0
  }
  set stub_y [expr {$y1 == $pin_y || abs($y1 - $pin_y) < abs($y2 - $pin_y) ? $y2 : $y1}]
  # The M5 wire that the M6 stub reached through a V5 cut
  set m5 {}
  foreach path $paths {
    if {[lindex $path 0] eq "M5"} {
      lappend m5 $path
    }
  }
  if {[llength $m5] != 1} {
    error "ECO: port route: $name has [llength $m5] M5 wires, not one"
  }
  set m5_points [lindex $m5 0 1]
  set m5_x [lindex $m5_points 0 0]
  if {$m5_x < [$pin xMin] || $m5_x > [$pin xMax]} {
    error "ECO: port route: the M5 wire of $name at x $m5_x does not reach under its pin"
  }
  set m5_low [tcl::mathfunc::min {*}[lmap point $m5_points {lindex $point 1}]]
  # Rebuild
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set kept 0
  foreach path $paths {
    lassign $path layer points
    if {$layer in {M5 M6 M7}} continue
    $encoder newPath [$tech findLayer $layer] ROUTED
    foreach point $points {
      $encoder addPoint {*}$point
    }
    incr kept
  }
  $encoder newPath [$tech findLayer M5] ROUTED
  $encoder addPoint $m5_x $m5_low
  $encoder addPoint $m5_x $pin_y
  $encoder addTechVia [$tech findVia VIA56]
  set via_bottom {VIA12 M1 VIA23 M2 VIA34 M3 VIA45 M4}
  foreach via $vias {
    lassign $via via_name x y
    if {![dict exists $via_bottom $via_name]} continue
    $encoder newPath [$tech findLayer [dict get $via_bottom $via_name]] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia $via_name]
  }
  $encoder end
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  puts [format "ECO: port %s routed again from its M6 pin: V5 cut at (%.3f, %.3f) um, M5 from y %.3f; the M7 jog at y %.3f to %.3f and the M6 stub left out; %d other wires kept" \
    $name [expr {$m5_x / $dbu}] [expr {$pin_y / $dbu}] [expr {$m5_low / $dbu}] \
    [expr {min($y1, $y2) / $dbu}] [expr {max($y1, $y2) / $dbu}] $kept]
  return 1
}

set port_routes 0
foreach name $::env(ECO_PORT_ROUTES) {
  incr port_routes [port_route_rebuild [ord::get_db_block] $name]
}
puts "ECO: $port_routes port routes rebuilt"
