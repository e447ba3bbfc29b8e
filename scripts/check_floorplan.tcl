set placed_db $::env(FLOW_DB)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc setting {name} {
  set file [open $::env(FLOW_CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*=\\s*(.*)$" $text -> value]} {
    error "$name is not set in $::env(FLOW_CONFIG)"
  }
  return [string trim $value]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc x_centre {box} {
  expr {([$box xMin] + [$box xMax]) / 2.0}
}

proc y_centre {box} {
  expr {([$box yMin] + [$box yMax]) / 2.0}
}

proc overlaps {box lx ly ux uy} {
  expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}
}

# STARTING UTILIZATION
# Taken on the floorplan database, before taps, port buffers and repair.
set target [setting FLOORPLAN_UTILIZATION]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db [file join [file dirname $placed_db] 2_1_floorplan.odb]
set start_block [[$start_db getChip] getBlock]
set start_dbu [$start_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core 0.0
foreach row [$start_block getRows] {
  set box [$row getBBox]
  set core [expr {$core + double([$box dx]) * [$box dy]}]
}
set utilization [expr {100.0 * $used / $core}]
set summary [format "starting utilization %.1f%% over %.0f um2 of rows, target %s%%" \
  $utilization [expr {$core / $start_dbu / $start_dbu}] $target]
if {abs($utilization - $target) > 1.5} {
  fail $summary
} else {
  pass $summary
}

read_db $placed_db
set block [ord::get_db_block]

# OUTLINE AND NOTCH
set die [$block getDieArea]
set vertices [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$vertices size]} {incr index} {
  set point [$vertices get $index]
  lappend points [list [$point getX] [$point getY]]
}
set points [lsort -unique $points]
set inner {}
foreach point $points {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    lappend inner $point
  }
}
if {[llength $points] != 6 || [llength $inner] != 1} {
  fail "outline has [llength $points] corners, not an L with one inner corner"
  puts "FAILED $failures checks"
  exit 1
}
lassign [lindex $inner 0] notch_x notch_y
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set notch_area [expr {($die_w - [um $notch_x]) * [um $notch_y]}]
set summary [format "die %.2f x %.2f um (%.3f:1), notch %.2f x %.2f um (%.1f%% of the box)" \
  $die_w $die_h [expr {$die_w / $die_h}] [expr {$die_w - [um $notch_x]}] [um $notch_y] \
  [expr {100.0 * $notch_area / ($die_w * $die_h)}]]
if {abs($die_w / $die_h - 1.3) > 0.02 || abs($notch_area / ($die_w * $die_h) - 0.25) > 0.01} {
  fail $summary
} else {
  pass $summary
}
set notch [list $notch_x [$die yMin] [$die xMax] $notch_y]

set bad {}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$notch]} {
    lappend bad [$row getName]
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$notch]} {
    lappend bad [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire {*}$notch]} {
        lappend bad "[$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set box [$wire getBBox]
    if {$box != "NULL" && [overlaps $box {*}$notch]} {
      lappend bad "[$net getName] wire"
    }
  }
}
if {[llength $bad] > 0} {
  fail "notch holds [llength $bad] objects: [lrange $bad 0 9]"
} else {
  pass "notch holds no row, cell or wire"
}

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= $notch_y} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set open {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] == "ROUTING" && [lsearch $covered [$layer getName]] < 0} {
    lappend open [$layer getName]
  }
}
if {[llength $open] > 0} {
  fail "notch has no routing blockage on $open"
} else {
  pass "notch blocked on every routing layer"
}

# PIN SIDES
# Each rule: port pattern, edge, and the span along that edge.
set top [$die yMax]
set mid [expr {[$die xMax] / 2}]
set slack [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set rules [list \
  tgt_*     [list y $top       [$die xMin] $mid] \
  ini_*     [list y $top       $mid [$die xMax]] \
  clk_fab   [list y $top       [expr {$mid - $slack}] [expr {$mid + $slack}]] \
  lnk_tx_*  [list y $notch_y   $notch_x [$die xMax]] \
  lnk_rx_*  [list x $notch_x   [$die yMin] $notch_y] \
  clk_lnk   [list y $notch_y   $notch_x [expr {$notch_x + $slack}]] \
  ring_*    [list x [$die xMin] [$die yMin] $top] \
  scan_*    [list x [$die xMin] [$die yMin] $top] \
  test_*    [list x [$die xMin] [$die yMin] $top] \
  clk_ring  [list x [$die xMin] [$die yMin] $top] \
  clk_scan  [list x [$die xMin] [$die yMin] $top] \
  rst_*     [list x [$die xMin] [$die yMin] $top]]
set checked {}
foreach {pattern rule} $rules {
  lassign $rule axis edge low high
  set misplaced {}
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    fail "no port matches $pattern"
    continue
  }
  foreach port $ports {
    set name [get_name $port]
    lappend checked $name
    set term [$block findBTerm $name]
    set status [$term getFirstPinPlacementStatus]
    if {$status == "NONE" || $status == "UNPLACED"} {
      lappend misplaced "$name (unplaced)"
      continue
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$axis == "y"} {
      set on_edge [expr {[$box yMin] <= $edge && [$box yMax] >= $edge}]
      set along $x
    } else {
      set on_edge [expr {[$box xMin] <= $edge && [$box xMax] >= $edge}]
      set along $y
    }
    if {!$on_edge || $along < $low || $along > $high} {
      lappend misplaced [format "%s at (%.2f %.2f)" $name [um $x] [um $y]]
    }
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer in {M1 M8 M9 Pad}} {
      lappend misplaced "$name on $layer"
    }
  }
  if {[llength $misplaced] > 0} {
    fail "$pattern: [llength $misplaced] of [llength $ports] off their side: [lrange $misplaced 0 4]"
  } else {
    pass "$pattern: [llength $ports] pins on their side"
  }
}
set loose {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $checked [$term getName]] < 0} {
    lappend loose [$term getName]
  }
}
if {[llength $loose] > 0} {
  fail "ports under no side rule: [lrange $loose 0 9]"
}

# clk_scan against the two clock controllers
proc centre {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [x_centre $box]}]
      set sum_y [expr {$sum_y + [y_centre $box]}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set scan_box [[lindex [[$block findBTerm clk_scan] getBPins] 0] getBBox]
set distances {}
foreach controller {u_occ_lnk u_occ_fab} {
  set point [centre "$controller.*"]
  if {$point == {}} {
    fail "no cells of $controller"
    continue
  }
  lassign $point x y
  lappend distances [um [expr {abs($x - [x_centre $scan_box]) + abs($y - [y_centre $scan_box])}]]
}
if {[llength $distances] == 2} {
  lassign $distances to_lnk to_fab
  set summary [format "clk_scan to u_occ_lnk %.1f um, to u_occ_fab %.1f um" $to_lnk $to_fab]
  if {abs($to_lnk - $to_fab) > 0.15 * max($to_lnk, $to_fab)} {
    fail $summary
  } else {
    pass $summary
  }
}

# MACROS
set site [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set expected {
  u_rob0   fakeregfile_128x64 4
  u_rob1   fakeregfile_128x64 4
  u_tagtab fakeregfile_128x64 1
  u_outq   fakeregfile_64x64  5
  u_inq    fakeregfile_64x64  5
}
foreach {memory master count} $expected {
  set found 0
  foreach inst $macros {
    if {[string match "$memory.*gen_col*u_macro" [$inst getName]] && [[$inst getMaster] getName] == $master} {
      incr found
    }
  }
  if {$found != $count} {
    fail "$memory has $found $master macros, not $count"
  }
}
if {[llength $macros] != 19} {
  fail "[llength $macros] macros, not 19"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] % $site_width != 0 || [$box yMin] % $row_height != 0} {
    lappend problems "off the placement grid"
  }
  if {[overlaps $box {*}$notch]} {
    lappend problems "in the notch"
  }

  # Every pin is on the left edge of the master, so R0 and MX face west.
  set orientation [$inst getOrient]
  set faces_west [expr {$orientation in {R0 MX}}]
  if {$orientation ni {R0 MX MY R180}} {
    lappend problems "orientation $orientation turns the pin edge"
  }

  # The cells on its signal nets must lie on the pin side.
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell != $inst && ![[$cell getMaster] isBlock]} {
        set sum [expr {$sum + [x_centre [$cell getBBox]]}]
        incr count
      }
    }
  }
  if {$count > 0} {
    set logic_x [expr {$sum / $count}]
    set pin_x [expr {$faces_west ? [$box xMin] : [$box xMax]}]
    if {($faces_west && $logic_x > [x_centre $box]) || (!$faces_west && $logic_x < [x_centre $box])} {
      lappend problems [format "faces %s, its logic lies at x %.1f" \
        [expr {$faces_west ? "west" : "east"}] [um $logic_x]]
    }
  }

  # Nothing may sit in front of the pin edge closer than the halo.
  set halo [expr {round(1.0 * $site)}]
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set near [$other getBBox]
    if {$faces_west && [overlaps $near [expr {[$box xMin] - 4 * $halo}] [$box yMin] [$box xMin] [$box yMax]]} {
      lappend problems "pin edge against [$other getName]"
    }
    if {!$faces_west && [overlaps $near [$box xMax] [$box yMin] [expr {[$box xMax] + 4 * $halo}] [$box yMax]]} {
      lappend problems "pin edge against [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]} {
      lappend problems "row [$row getName] inside the halo"
      break
    }
  }
  if {[llength $problems] > 0} {
    fail "$name ($orientation): [join $problems {, }]"
  }
}
pass "[llength $macros] macros checked for grid, notch, orientation and halo"

# ROUTING LAYERS
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer != "M7"} {
  fail "signals may route up to $max_layer, not M7"
} else {
  pass "signals route on $min_layer to $max_layer"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    if {[llength [$net getSWires]] > 0} {
      fail "signal net [$net getName] has special wires"
    }
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {"M8" ni $supply_layers || "M9" ni $supply_layers} {
  fail "supply grid reaches only $supply_layers"
} else {
  pass "supply grid on $supply_layers"
}

# SCAN CHAINS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters
proc scan_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] == "SI"} {
      lappend found [list flop $inst]
    } elseif {$depth < 16 && [regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend found {*}[scan_loads [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      lappend found [list port [$term getName]]
    }
  }
  return $found
}

# The scan flop, tie, port or other cell behind a net, back through
# buffers and inverters
proc scan_source {net depth} {
  if {$net == "NULL"} {
    return {open}
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] == "INPUT"} {
        return [list port [$term getName]]
      }
    }
    return {open}
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && [[$driver getMTerm] getName] in {Q QN}} {
    return [list flop $inst]
  }
  if {[string match TIE* $master]} {
    return [list tied [$inst getName]]
  }
  if {$depth < 16 && [regexp {^(BUF|INV|HB)} $master]} {
    return [scan_source [[$inst findITerm A] getNet] [expr {$depth + 1}]]
  }
  return [list cell "[$inst getName] ($master)"]
}

# Clock ports behind a clock net: through the tree's buffers, the clock
# gates' CLK and the data inputs of the controllers' AO22 muxes. Every
# scanned flop reaches clk_scan this way, so its domain is the other port.
proc clock_ports {net} {
  global clock_ports_of
  if {$net == "NULL"} {
    return {}
  }
  if {[info exists clock_ports_of($net)]} {
    return $clock_ports_of($net)
  }
  set clock_ports_of($net) {}
  set ports {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] == "INPUT"} {
      lappend ports [$term getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver != "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pins {}
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set pins A
    } elseif {[string match ICG* $master]} {
      set pins CLK
    } elseif {[string match AO22* $master]} {
      set pins {A2 B2}
    }
    foreach pin $pins {
      lappend ports {*}[clock_ports [[$inst findITerm $pin] getNet]]
    }
  }
  set clock_ports_of($net) [lsort -unique $ports]
  return $clock_ports_of($net)
}

proc clock_domain {inst} {
  set ports [clock_ports [[$inst findITerm CLK] getNet]]
  set domain [lsearch -all -inline -exact -not $ports clk_scan]
  if {[llength $domain] != 1 || "clk_scan" ni $ports} {
    return none
  }
  return $domain
}

proc scan_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set chain_count 16
if {[llength $scan_flops] == 0} {
  fail "no scan flops (SDF*) in the placed database, so no scan chains"
} else {
  set problems {}

  # scan_out back to a scan flop
  set last_flop [dict create]
  for {set index 0} {$index < $chain_count} {incr index} {
    set name "scan_out\[$index\]"
    set term [$block findBTerm $name]
    if {$term == "NULL"} {
      lappend problems "no port $name"
      continue
    }
    lassign [scan_source [$term getNet] 0] kind source
    switch $kind {
      flop    { dict set last_flop $index $source }
      open    { lappend problems "$name is open" }
      tied    { lappend problems "$name is tied by $source" }
      port    { lappend problems "$name is driven by port $source" }
      default { lappend problems "$name is driven by $source, not a scan flop" }
    }
  }

  # scan_in forward, flop by flop through SI
  set chain_of [dict create]
  set chain_domains {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set name "scan_in\[$index\]"
    set term [$block findBTerm $name]
    if {$term == "NULL" || [$term getNet] == "NULL"} {
      lappend problems "$name is not connected"
      continue
    }
    set from $name
    set loads [scan_loads [$term getNet] 0]
    set length 0
    set domains [dict create]
    set last NULL
    while {1} {
      if {[llength $loads] == 0} {
        lappend problems "chain $index is open after $from (flop $length): it reaches no scan input or scan_out"
        break
      }
      if {[llength $loads] > 1} {
        lappend problems "chain $index forks after $from (flop $length) into [llength $loads] loads"
        break
      }
      lassign [lindex $loads 0] kind target
      if {$kind == "port"} {
        if {$target != "scan_out\[$index\]"} {
          lappend problems "chain $index from $name ends at $target"
        } elseif {![dict exists $last_flop $index] || [dict get $last_flop $index] != $last} {
          lappend problems "chain $index ends at $target, which does not trace back to $from"
        }
        break
      }
      if {[dict exists $chain_of $target]} {
        lappend problems "chain $index joins chain [dict get $chain_of $target] at [$target getName]"
        break
      }
      dict set chain_of $target $index
      incr length
      dict lappend domains [clock_domain $target] [$target getName]
      set last $target
      set from [$target getName]
      set loads [scan_loads [scan_output $target] 0]
    }
    if {[dict exists $domains none]} {
      set names [dict get $domains none]
      set inst [$block findInst [lindex $names 0]]
      set ports [clock_ports [[$inst findITerm CLK] getNet]]
      set reached [expr {[llength $ports] ? "reaches only [join $ports {, }]" : "reaches no port"}]
      lappend problems "chain $index: [llength $names] flops in no clock domain, the clock of [lindex $names 0] $reached"
      dict unset domains none
    }
    if {[dict size $domains] > 1} {
      set parts {}
      dict for {domain names} $domains {
        lappend parts "[llength $names] on $domain ([lindex $names 0])"
      }
      lappend problems "chain $index crosses clock domains: [join $parts {, }]"
    } elseif {[dict size $domains] == 1} {
      lappend chain_domains [lindex [dict keys $domains] 0]
    }
  }

  # every scan flop on a chain
  set loose {}
  foreach inst $scan_flops {
    if {![dict exists $chain_of $inst]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose] > 0} {
    lappend problems "[llength $loose] of [llength $scan_flops] scan flops on no chain: [join [lrange $loose 0 2] {, }]"
  }

  if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 9] {
      fail "scan: $problem"
    }
    if {[llength $problems] > 10} {
      fail "scan: [expr {[llength $problems] - 10}] more problems"
    }
  } else {
    set shares {}
    foreach domain [lsort -unique $chain_domains] {
      lappend shares "[llength [lsearch -all -exact $chain_domains $domain]] on $domain"
    }
    pass "$chain_count scan chains from scan_in to scan_out over [llength $scan_flops] scan flops, each in one domain: [join $shares {, }]"
  }
}

if {$failures > 0} {
  puts "FAILED $failures checks on $placed_db"
  exit 1
}
puts "PASSED floorplan checks on $placed_db"
