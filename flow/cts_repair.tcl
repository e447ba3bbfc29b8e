set block [ord::get_db_block]

# LEAF NETS
# Tree buffers of each root whose nets reach flop clock pins, with their
# places
proc leaf_buffers {root} {
  set leaves {}
  set nets [list [[ord::get_db_block] findNet $root]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        set flops 1
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend nets $output
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$flops && $driver != "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

# SRAM CLOCK GATES
# Each gate goes on the nearest leaf net of its own tree.
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
foreach entry $::sram_gates {
  lassign $entry gate root
  if {![dict exists $leaves $root]} {
    dict set leaves $root [leaf_buffers $root]
  }
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$gate findITerm CLK] connect $best
  puts [format "CTS: %s on %s, %.1f um away" [$gate getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
estimate_parasitics -placement

# A gate's net reaches the clock pins of a whole row of macros (25 fF each
# over up to 85 um), which took even an ICGx4 to 545 ps of slew. A strong
# buffer amid the pins drives them.
foreach entry $::sram_gates {
  set gate [lindex $entry 0]
  set gated [[$gate findITerm GCLK] getNet]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  set name [string map {.u_icg "" . _} [$gate getName]]
  insert_buffer -net [$gated getName] -load_pins [get_pins $pins] -buffer_cell BUFx24_ASAP7_75t_SL \
    -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
    -buffer_name ${name}_drive -net_name ${name}_macros
}

# TREE ROOTS
# Each tree starts at an AO22 mux, which drove the wire to the tree's root
# buffer poorly (105 ps and 190 ps of slew on clk_fab). A strong buffer
# beside each mux now takes that wire. The tree builder takes a net with a
# buffer on it as built, so this comes after the tree.
foreach root {clk_lnk_tree clk_fab_tree clk_ring_tree} {
  lassign [[[[$block findNet $root] getFirstOutput] getInst] getLocation] x y
  insert_buffer -net $root -buffer_cell BUFx24_ASAP7_75t_SL -buffer_name ${root}_root \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -net_name ${root}_mux
}

# TIMING WITH THE TREE
# Port budgets count from the mean clock arrival, which the SDC finds only
# once the tree is built.
set ::clock_tree_built 1
source $::env(SEAMARK_SDC)

# The flow leaves scan_en free. Under the SDC's case analysis the SI pins
# carry no timing, and hold misses between neighbours on a chain would only
# show in sign-off's shift mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]

puts "CTS: before repair"
report_clock_latency
report_insertion
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "CTS: after repair"
report_clock_latency
report_insertion
report_worst_slack -max
report_worst_slack -min
report_tns
