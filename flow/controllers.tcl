# CLOCK CONTROLLERS
# The link controller sits at the notch's inner corner beside clk_lnk, and
# the fabric controller under clk_fab, where pins.tcl puts clk_scan at equal
# distance from both. Their cells go into one row each after the taps, and
# are fixed so that placement keeps them there. They are not marked
# dont_touch, because repair must still buffer test_occ_go into them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]

proc place_controller {controller x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match "${controller}.*" [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "No cells of $controller"
  }

  set target_y [expr {round($y * $dbu)}]
  set row {}
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $target_y && $target_y < [$box yMax]} {
      set row $candidate
      break
    }
  }
  if {$row == {}} {
    error "No row at y $y for $controller"
  }
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] origin_x origin_y

  # Cells already in the row, such as taps
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
    lappend taken [list [$box xMin] [$box xMax]]
  }

  set left [expr {$origin_x + (round($x * $dbu - $origin_x) / $site_width) * $site_width}]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    set cell_width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span span_left span_right
        if {$left < $span_right && $left + $cell_width > $span_left} {
          set left [expr {$origin_x + int(ceil(double($span_right - $origin_x) / $site_width)) * $site_width}]
          set moved 1
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $origin_y
    $inst setPlacementStatus FIRM
    lappend taken [list $left [expr {$left + $cell_width}]]
    set left [expr {$left + $cell_width}]
  }
}

place_controller u_occ_lnk [expr {$notch_x - 12.0}] [expr {$notch_y + 3.0}]
place_controller u_occ_fab [expr {$notch_x - 6.0}] [expr {$height - 6.0}]
