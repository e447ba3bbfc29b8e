# BRANCH POINTS
# The builder places each buffer of the second tree on its H-tree grid,
# which near the notch can leave a driver 100 um from the loads it feeds
# (run r19: clkbuf_5_31_0_clk_lnk_tree at the notch corner fed nine level-7
# buffers above the notch, 92 to 114 ps for that one stage against about
# 30 elsewhere). The long wire then carries every load's capacitance. Each
# tree buffer far from its loads moves to their centre, deepest level
# first, so that the long wire runs from the parent to one input.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set branch_limit [expr {20.0 * $dbu}]

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}
set core [$block getCoreArea]
set notch_x [expr {[[$block getDieArea] xMax] / 2}]
set notch_y [expr {[[$block getDieArea] yMax] / 2}]

proc tree_levels {net} {
  set levels {}
  set frontier [list $net]
  set depth 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$inst getSourceType] == "TIMING"} {
          lappend levels [list $depth $inst]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
    incr depth
  }
  return $levels
}

set moved 0
set kept 0
foreach root {clk_lnk_tree clk_fab_tree} {
  foreach entry [lsort -integer -decreasing -index 0 [tree_levels [$block findNet $root]]] {
    set inst [lindex $entry 1]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} continue
    set box [$inst getBBox]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set here_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set here_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($centre_x - $here_x) + abs($centre_y - $here_y) < $branch_limit} continue

    set clear [expr {$centre_x > [$core xMin] && $centre_x < [$core xMax]
      && $centre_y > [$core yMin] && $centre_y < [$core yMax]
      && !($centre_x > $notch_x && $centre_y < $notch_y)}]
    foreach macro $keepouts {
      if {$centre_x > [$macro xMin] - 2 * $dbu && $centre_x < [$macro xMax] + 2 * $dbu
          && $centre_y > [$macro yMin] - 2 * $dbu && $centre_y < [$macro yMax] + 2 * $dbu} {
        set clear 0
      }
    }
    if {!$clear} {
      incr kept
      continue
    }
    $inst setLocation [expr {int($centre_x - [$box getDX] / 2.0)}] [expr {int($centre_y - [$box getDY] / 2.0)}]
    incr moved
  }
}
puts "CTS: $moved tree buffers moved to the centre of their loads, $kept left where a macro or the notch is"
