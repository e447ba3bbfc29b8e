set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]

# Minimum width across the edge, and long enough for the layer's minimum area
proc pin_size {layer_name horizontal {length 0.2}} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set wire [expr {[$layer getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$horizontal} {
    return [list $length $wire]
  }
  return [list $wire $length]
}

# Pins along one straight edge, in name order, between two points. Where
# two layers of the edge's direction are given, pins alternate between them,
# which doubles the track supply.
proc place_edge {ports layers x0 y0 x1 y1 {length 0.2}} {
  set names [lsort -dictionary [lmap port $ports {get_name $port}]]
  set count [llength $names]
  set index 0
  foreach name $names {
    set fraction [expr {($index + 0.5) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [pin_size $layer [expr {$x0 == $x1}] $length]
    incr index
  }
}

set corner 2.0

# A location is a pin's centre. On the die's edge, place_pin leaves half of
# the pin outside the die (run r17: top-edge pins from 231.02 to 231.22 um
# on a die 231.12 um tall), so every pin is set half its length inside.
set half 0.1
set top [expr {$height - $half}]

# TOP EDGE
# On M5 only. With the M7 pins of the top edge wholly inside the die, the
# detailed router found no path for M7 pins in every routing window along
# the top edge (run r18, DRT-0255, 35 windows, none on M5); the M5 pins
# between them, and the M5 pins of the notch, routed in every attempt.
# About 705 pins over 148 um on each half leave 4.3 M5 tracks a pin.
place_edge [get_ports tgt_*] {M5} $corner $top [expr {$notch_x - 1.0}] $top
place_pin -pin_name clk_fab -layer M5 -location [list $notch_x $top] -pin_size [pin_size M5 0]
place_edge [get_ports ini_*] {M5} [expr {$notch_x + 1.0}] $top [expr {$width - $corner}] $top

# NOTCH
# A location is a pin's centre, and the notch's edges are not the die's
# outer edges, so each pin is set half its length inside the die, clear of
# the notch's obstruction. The pins on the notch's upper edge are on M5
# only. The routing cells are 3.99 um tall from the die's bottom, and one
# edge falls at 115.71 um, 0.15 um above the notch's, so the global router
# gives an edge pin the cell below, which the obstruction nearly fills. From
# there the detailed router found no way out for M7 pins: 10 in r17's first
# attempt, and the same 10 again at 0.5 um long on the same guides (a
# scratch run); the M5 pins beside them, placed the same way, routed in
# every attempt. 274 pins over 147 um of edge leave M5 room enough.
set notch_top [expr {$notch_y + $half}]
place_pin -pin_name clk_lnk -layer M5 -location [list [expr {$notch_x + 0.5}] $notch_top] -pin_size [pin_size M5 0]
place_edge [get_ports lnk_tx_*] {M5} [expr {$notch_x + 1.5}] $notch_top [expr {$width - $corner}] $notch_top
place_edge [get_ports lnk_rx_*] {M4 M6} [expr {$notch_x - $half}] [expr {$notch_y - 1.5}] [expr {$notch_x - $half}] $corner

# LEFT EDGE
# clk_scan goes where its wire to each clock controller is equally long.
# The fabric controller sits under clk_fab and the link controller at the
# notch's inner corner, so that point is three quarters up the edge.
set scan_y [expr {0.75 * $height}]
place_pin -pin_name clk_scan -layer M6 -location [list $half $scan_y] -pin_size [pin_size M6 1]
place_edge [concat [get_ports rst_fab_n] [get_ports test_*] [get_ports scan_en] [get_ports scan_in*]] \
  {M4 M6} $half [expr {$height - $corner}] $half [expr {$scan_y + 1.0}]
place_edge [concat [get_ports scan_out*] [get_ports rst_lnk_n]] \
  {M4 M6} $half [expr {$scan_y - 1.0}] $half [expr {$notch_y + 1.0}]
place_edge [concat [get_ports ring_*] [get_ports clk_ring] [get_ports rst_ring_n]] \
  {M4 M6} $half [expr {$notch_y - 1.0}] $half $corner

# Every port must have found a side.
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] == "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "Ports without a side: $unplaced"
}
