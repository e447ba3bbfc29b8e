# ECO ON THE ROUTED DATABASE, FIRST SESSION
# Reads the routed and filled database, takes the floating dummy loads away,
# sets non-default rules to widths that the layers allow, and measures the
# ring clock's lag in shift mode. The second session
# (eco_repair.tcl) makes the timing edits and writes the database that the
# finish stage starts from.
#
# FLOATING DUMMY LOADS
# The first tree session's builder hangs dummy loads on its nets to balance
# them. The later sessions take the first tree's upper buffers and the
# gated trees' buffers away, and with them the drivers of some of those
# nets, so that a few dummy loads keep an input on a net with no driver
# (17 in the global-route netlist of run r17, found by sign-off's structure
# check). A cell whose inputs are all undriven and whose outputs drive
# nothing does no work and leaves a floating gate in silicon: it goes, with
# its nets, and fillers take its sites. Any other cell with an undriven
# input stops the stage.
file delete -force $::env(RESULTS_DIR)/5_4_1_eco_clean.odb $::env(OBJECTS_DIR)/eco_ring.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]

proc net_driven {net} {
  if {[$net getFirstOutput] != "NULL"} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT" || [$bterm getIoType] == "INOUT"} {
      return 1
    }
  }
  return 0
}

set removed {}
set defects {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} continue
  set inputs 0
  set undriven 0
  set drives 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      incr inputs
      if {$net == "NULL" || ![net_driven $net]} {
        incr undriven
      }
    } elseif {[$iterm isOutputSignal] && $net != "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        incr drives
      }
    }
  }
  if {$undriven == 0} continue
  if {$undriven == $inputs && $drives == 0} {
    lappend removed $inst
  } else {
    lappend defects "[$inst getName] ([$master getName]): $undriven of $inputs inputs undriven, drives $drives nets"
  }
}
if {[llength $defects] > 0} {
  puts "ECO: cells with an undriven input that do work:"
  foreach line $defects {
    puts "  $line"
  }
  error "ECO: [llength $defects] cells with undriven inputs drive a load"
}

foreach inst $removed {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  puts "ECO: removed [$inst getName] ([[$inst getMaster] getName]), floating input"
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "ECO: [llength $removed] floating cells removed"

# Fillers in the freed sites
if {[llength $removed] > 0} {
  filler_placement $::env(FILL_CELLS)
}
check_placement

# NON-DEFAULT RULES AT THE LAYERS' WIDTHS
# Below 0.16 um the width tables of M4 to M7 allow only the layer's own
# width, which the router does not check on a non-default rule. Run r25's
# clk_scan feed rule at twice the width (0.048 um on M4 and M5, 0.064 on
# M6 and M7) left 12 Rect Only markers on M5 after detailed routing and 2
# M4.W.3 markers at sign-off. A rule's width is set back to the layer's own
# here, and its wires keep their centre lines, ends and vias: every edge
# moves away from its neighbours, so no spacing shrinks. cts_finish.tcl
# writes the rule at the layers' widths from ee69184 on, which leaves
# nothing to do here.
set tech [ord::get_db_tech]
foreach rule [$block getNonDefaultRules] {
  set fixed {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] == [$layer getWidth]} continue
    lappend fixed "[$layer getName] [$layer_rule getWidth] to [$layer getWidth]"
    $layer_rule setWidth [$layer getWidth]
  }
  if {[llength $fixed] > 0} {
    set nets 0
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq [$rule getName]} {
        incr nets
      }
    }
    puts "ECO: rule [$rule getName] ($nets nets) set to the layers' widths (database units): [join $fixed {, }]"
  }
}
write_db $::env(RESULTS_DIR)/5_4_1_eco_clean.odb

# RING CLOCK IN SHIFT MODE
# In shift and capture the ring tree takes clk_scan through one feed buffer
# and its mux, while the link and fabric trees take it through 40 um
# repeaters and their controllers. In run r18 (sign-off, slow corner) the
# ring's registers were clocked at 284 ps on average, the link and fabric
# registers at 487 ps, and the mean clk_scan arrival, from which the shift
# constraints count the port budgets, was 445 ps: the ring outputs missed
# hold against it (65 ps), and the functional paths from the ring into the
# fast domains missed hold in shift mode (146 ps at the fast corner). The
# second session delays the ring's clk_scan feed by the difference measured
# here between the mean clk_scan arrival and the ring registers' mean
# arrival, with the shift constraints, extracted parasitics and the slow
# corner's views (the only corner loaded in this session). Moved later
# than that mean, the ring would miss hold at its own inputs.
#
# The functional clock gates take scan_en on their test pin, and an ICG whose
# test pin is held at 1 passes no clock edge in OpenSTA, which would leave
# the gated registers without an arrival. For this measure scan_en is left
# free and the controllers' scan muxes are held on clk_scan at their select
# pins instead, which is what scan_en does in shift mode.
set ::clock_tree_built 1
source [file join [file dirname $::env(SEAMARK_SDC)] shift.sdc]
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins {u_occ_lnk.u_scan_mux/A1 u_occ_fab.u_scan_mux/A1}]
set_case_analysis 0 [get_pins {u_occ_lnk.u_scan_mux/B1 u_occ_fab.u_scan_mux/B1}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_1_eco_clean.spef
read_spef $::env(OBJECTS_DIR)/5_4_1_eco_clean.spef

set ring {}
set fast {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match u_occ_* $name]} continue
  set pin [get_pins -quiet "[string map {\\ ""} $name]/CLK"]
  if {$pin == ""} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  if {[string match u_ring.* $name]} {
    lappend ring $arrival
  } else {
    lappend fast $arrival
  }
}
if {[llength $unclocked] > 0} {
  puts "ECO: [llength $unclocked] registers without a clk_scan arrival in shift mode, such as [lrange $unclocked 0 4]"
}
if {[llength $ring] == 0 || [llength $fast] == 0 || [llength $unclocked] > 100} {
  error "ECO: no ring or no fast-domain registers found"
}
set ring_mean [expr {[tcl::mathop::+ {*}$ring] / [llength $ring]}]
set fast_mean [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]
set scan_mean [lindex [mean_clock_arrival clk_scan] 0]
set mux_arrival [get_property [get_pins u_ring_test_mux/A2] arrival_max_rise]
puts [format "ECO: shift mode, slow corner: ring registers %d, mean arrival %.1f ps; link and fabric registers %d, mean %.1f ps; mean clk_scan arrival %.1f ps; ring mux input at %.1f ps" \
  [llength $ring] $ring_mean [llength $fast] $fast_mean $scan_mean $mux_arrival]
set out [open $::env(OBJECTS_DIR)/eco_ring.tcl w]
puts $out "# Written by flow/eco.tcl: the ring feed's lag in shift mode, slow corner (ps)"
puts $out [format "set ::eco_ring_lag %.1f" [expr {$scan_mean - $ring_mean}]]
puts $out [format "set ::eco_ring_mux_arrival %.1f" $mux_arrival]
close $out
