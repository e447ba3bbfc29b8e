# Writes the [power] sources of signoff/seamark_tl.toml from a database with
# its power grid (ODB=path openroad -exit flow/bump_sources.tcl). The chip's
# bumps stand on a 50 um grid for each rail with 16 um pads. VDD bumps are
# aligned to the first VDD strap crossing, so they land on every other M9 and
# M8 strap, and VSS bumps sit half a pitch off in both directions. Each M9
# strap of the pad's net gets a feed point every 2 um under the pad.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

proc strap_boxes {name layer} {
  global block dbu
  set boxes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  return $boxes
}

# BUMP GRID
set bump_pitch 50.0
set pad_half 8.0
set point_step 2.0
set first_x 1e9
set first_y 1e9
foreach box [strap_boxes VDD M9] {
  set first_x [expr {min($first_x, ([lindex $box 0] + [lindex $box 1]) / 2.0)}]
}
foreach box [strap_boxes VDD M8] {
  set first_y [expr {min($first_y, ([lindex $box 2] + [lindex $box 3]) / 2.0)}]
}
set offset(VDD) [list $first_x $first_y]
set offset(VSS) [list [expr {$first_x + $bump_pitch / 2.0}] [expr {$first_y + $bump_pitch / 2.0}]]

# FEED POINTS
puts "# Written by flow/bump_sources.tcl from [file tail $::env(ODB)] ([format %.2f $die_width] x [format %.2f $die_height] um)."
foreach name {VDD VSS} {
  set straps [strap_boxes $name M9]
  set points {}
  lassign $offset($name) start_x start_y
  for {set bump_x $start_x} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $start_y} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        set x [expr {($x0 + $x1) / 2.0}]
        if {abs($x - $bump_x) > $pad_half} continue
        for {set y [expr {$bump_y - $pad_half + $point_step / 2.0}]} {$y < $bump_y + $pad_half} {set y [expr {$y + $point_step}]} {
          if {$y >= $y0 && $y <= $y1} {
            lappend points [list $x $y]
          }
        }
      }
    }
  }
  set lines {}
  foreach point [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]] {
    lappend lines [format {["M9", %.3f, %.3f]} {*}$point]
  }
  # One line a write: a single write of the whole list came out garbled
  # once in the tool's output.
  puts "sources.$name = \["
  foreach line $lines {
    puts "  $line,"
  }
  puts "\]"
}
