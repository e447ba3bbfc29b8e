# TREE BUFFERS NEAR THEIR SUPPLY
# The standard-cell rails on M1 and M2 take their supply from the core
# grid's M5 straps, a VDD and a VSS strap every 5.4 um. Over a memory and
# its halo the core straps give way to the memory's own grid, so a row
# that ends at a memory's edge is fed from one side only. A tree buffer
# draws far more current than any other standard cell (a BUFx24 at level
# 2 of the link tree about 25 uW at TT, against well under 1 uW for most
# logic), and at such a row's end it pulls the rail down: in run r32 the
# link tree's level-2 buffer clkbuf_2_1_0 stood 4.4 um from the only
# strap of a rail between two input-queue memories, and sign-off's static
# drop peaked there at 3.11% of VDD (21.8 mV, 9 mV of it along that rail),
# against 3%. r31's peak (2.15%) was at a leaf buffer at a row's end too.
#
# For each clock buffer, the rail resistance to its supply is measured as
# a length of rail: with straps reachable on both sides at a and b um, the
# two paths in parallel give a*b/(a+b); with one side only, its distance.
# Reachable means along the row, with no memory between. A buffer in the
# open core is at most 1.35 um by that measure (midway between straps).
# One above supply_feed_limit moves onto its nearest reachable VDD strap
# in its own row, and the tree stage's legalization places it there.
set ::supply_feed_limit 1.4

proc supply_straps {block net_name} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M5"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $straps
}

# Memory boxes with their halo, in database units
proc supply_blocks {block} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(1.08 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# Straps of one net that feed the rail at (x, y) from its left and right:
# returns {left_distance right_distance left_x right_x}, -1 where none.
proc supply_sides {straps blocks x y} {
  set left -1
  set right -1
  set left_x 0
  set right_x 0
  foreach strap $straps {
    lassign $strap sx y0 y1
    if {$y < $y0 || $y > $y1} continue
    set lo [expr {min($x, $sx)}]
    set hi [expr {max($x, $sx)}]
    set blocked 0
    foreach box $blocks {
      lassign $box bx0 by0 bx1 by1
      if {$y >= $by0 && $y <= $by1 && $bx1 > $lo && $bx0 < $hi} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    set d [expr {abs($sx - $x)}]
    if {$sx <= $x && ($left < 0 || $d < $left)} {
      set left $d
      set left_x $sx
    }
    if {$sx > $x && ($right < 0 || $d < $right)} {
      set right $d
      set right_x $sx
    }
  }
  return [list $left $right $left_x $right_x]
}

proc supply_feed {sides} {
  lassign $sides left right
  if {$left < 0 && $right < 0} {
    return 1e9
  } elseif {$left < 0} {
    return $right
  } elseif {$right < 0} {
    return $left
  }
  return [expr {$left + $right == 0 ? 0.0 : double($left) * $right / ($left + $right)}]
}

proc clock_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output == "NULL" || [$output getNet] == "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    lappend buffers $inst
  }
  return $buffers
}

# Worst feed of a cell over both supplies, in um
proc cell_feed {inst straps blocks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set worst 0.0
  foreach net {VDD VSS} {
    set worst [expr {max($worst, [supply_feed [supply_sides [dict get $straps $net] $blocks $x $y]])}]
  }
  return [expr {double($worst) / $dbu}]
}

proc supply_moves {block} {
  set dbu [$block getDbUnitsPerMicron]
  set straps [dict create VDD [supply_straps $block VDD] VSS [supply_straps $block VSS]]
  set blocks [supply_blocks $block]
  set moved {}
  foreach inst [clock_buffers $block] {
    set feed [cell_feed $inst $straps $blocks]
    if {$feed <= $::supply_feed_limit} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [supply_sides [dict get $straps VDD] $blocks $x $y] left right left_x right_x
    if {$left < 0 && $right < 0} {
      puts "CTS: [$inst getName] has no reachable VDD strap"
      continue
    }
    set target [expr {$left < 0 || ($right >= 0 && $right < $left) ? $right_x : $left_x}]
    $inst setLocation [expr {$target - [$box getDX] / 2}] [$box yMin]
    lappend moved [list $inst $feed]
  }
  return [list $moved $straps $blocks]
}

lassign [supply_moves $block] ::supply_moved ::supply_straps ::supply_blocks
puts "CTS: [llength $::supply_moved] clock buffers moved onto a strap of their rail"

# After legalization
proc supply_report {} {
  set worst 0.0
  foreach entry $::supply_moved {
    lassign $entry inst before
    set after [cell_feed $inst $::supply_straps $::supply_blocks]
    puts [format "CTS: %s (%s) rail feed %.2f um, %.2f um after legalization" \
      [$inst getName] [[$inst getMaster] getName] $before $after]
  }
  foreach inst [clock_buffers [ord::get_db_block]] {
    set worst [expr {max($worst, [cell_feed $inst $::supply_straps $::supply_blocks])}]
  }
  puts [format "CTS: worst rail feed of a clock buffer %.2f um (limit %.2f)" $worst $::supply_feed_limit]
}
