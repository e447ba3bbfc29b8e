# ECO ON THE ROUTED DATABASE, SECOND SESSION
# Edits on the routed database at both corners with extracted parasitics,
# then incremental global routing of the nets that changed. Writes the
# edited database, which eco_route.tcl routes in a session of its own. It
# starts from the database that ECO_INPUT names: the swapped one when the
# threshold swaps ran first (flow.mk), else the cleaned one.
#
# The edits, in order:
# - every input port that meets a cell other than a buffer gets a buffer
#   at its pin, and every output port driven by a cell other than a buffer
#   gets one (sign-off's electrical check, port buffers);
# - repair_design for slew and capacitance, with a margin of its own;
# - repair_timing for setup, then for hold, with margins of their own.
# The flow's constraints merge the three modes, so the scan ports' shift
# hold and the test-mode nets are repaired with the rest. The ring's
# clk_scan feed is no longer delayed here: with the merged constraints the
# flow meets shift hold before routing (run r21), and on r21 the delay
# (9 buffers, 194.5 ps) made 544 ring endpoints miss hold instead.
# Unchanged cells stay where they are: only new and resized cells are
# legalized, and only the nets whose pins changed or moved lose their wires
# and are routed again. The detailed router keeps every net that still has
# its wires and routes only the rest in its first three rounds.
source $::env(SCRIPTS_DIR)/load.tcl
file delete -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_2_eco_edits.odb
# The session starts with no constraints and reads them once the tree is
# marked built. On top of the route stage's SDC, the input delays' second
# set of reference pins crashed the timer (run r21).
close [open $::env(RESULTS_DIR)/5_4_2_eco_none.sdc w]
load_design $::env(ECO_INPUT) 5_4_2_eco_none.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics: one extraction, read for each corner, as the final report
# does. The constraints come after them, as at sign-off, so that the port
# budgets' reference register is chosen on extracted wires (run r22's tree
# stage chose one on pin loads alone), and the SPEF is read again for the
# port loads that the constraints set.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco.spef
}
set ::clock_tree_built 1
source $::env(SEAMARK_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco.spef
}
source [file join [file dirname [info script]] clock_report.tcl]

proc eco_report {label} {
  puts "ECO: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators -format end
}
eco_report "before the edits"

# What each instance and net looks like before the edits, to find those
# that change.
proc inst_key {inst} {
  set box [$inst getBBox]
  return "[[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]"
}
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [inst_key [$iterm getInst]]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
  }
  return [lsort $pins]
}
set inst_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [inst_key $inst]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set net_before [$net getName] [net_key $net]
}

remove_fillers
global_route -start_incremental

# PORT BUFFERS
# Buffers and the hold repair's delay cells count as buffers, as at
# sign-off.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  # A clock port is its tree's root, and a buffer there would move every
  # arrival that the port budgets count from. Sign-off's port-buffer item
  # passes run r25's clock ports, which drive their controllers directly.
  if {[get_clocks -quiet $name] ne ""} continue
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  # Keep inside the core: the pins sit on the die's edge.
  set core [$block getCoreArea]
  set x [expr {min(max($x, double([$core xMin]) / $dbu + 1.0), double([$core xMax]) / $dbu - 1.0)}]
  set y [expr {min(max($y, double([$core yMin]) / $dbu + 1.0), double([$core yMax]) / $dbu - 1.0)}]
  set cell [expr {[string match clk_* $name] ? "BUFx12f_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_R"}]
  if {[$bterm getIoType] == "INPUT"} {
    set bare 0
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco_port_$port_buffers -net_name eco_port_net_$port_buffers
  } elseif {[$bterm getIoType] == "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || [is_buffer [$driver getInst]]
        || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco_port_$port_buffers -net_name eco_port_net_$port_buffers]
    # The buffer takes the port alone: the driver keeps its other loads.
    set feed [[[$block findInst [get_name $buffer]] findITerm A] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    if {[llength $loads] > 0} {
      puts "ECO: port $name: [llength $loads] internal loads stay on the driver"
    }
  } else {
    continue
  }
  puts "ECO: buffer eco_port_$port_buffers ($cell) at port $name"
  incr port_buffers
}
puts "ECO: $port_buffers port buffers"

# LEAF CLOCK GATES NEAR THEIR REGISTERS
# Sign-off holds every register clock pin to 60 ps at TT. The tree stage
# moves a leaf gate to its registers' centre only when it splits the gate
# (over 20 registers), so a gate that kept its place can stand far from
# them: on r25's routed database _230126__leaf5, an ICGx5 for 12
# registers 16 to 31 um away, gave 65.8 ps at TT at sign-off and 73.9 ps
# at SS in this session. Each leaf gate whose registers' clock pins see
# more than ECO_LEAF_SLEW at the slow corner, and whose registers' centre
# lies more than ECO_LEAF_OFFSET from it, moves to that centre. The
# legalization below places it, and its three nets are routed again. Its
# enable wire grows by as much (153 ps of setup slack at SS on
# _230126__leaf5), and the setup repair below follows.
proc eco_move_leaf_gates {block} {
  set dbu [$block getDbUnitsPerMicron]
  set moves 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match *__leaf* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net == "NULL"} continue
    set box [$inst getBBox]
    set gx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set gy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set load_box [$load getBBox]
      set sum_x [expr {$sum_x + ([$load_box xMin] + [$load_box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + ([$load_box yMin] + [$load_box yMax]) / 2.0 / $dbu}]
      incr count
      set slew [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$count == 0} continue
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set offset [expr {hypot($cx - $gx, $cy - $gy)}]
    if {$worst <= $::env(ECO_LEAF_SLEW) || $offset <= $::env(ECO_LEAF_OFFSET)} continue
    set x [expr {round(($cx * $dbu) - ([$box xMax] - [$box xMin]) / 2.0)}]
    set y [expr {round(($cy * $dbu) - ([$box yMax] - [$box yMin]) / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO: leaf gate %s (%d registers, %.1f ps at the slow corner) moved %.1f um from (%.1f, %.1f) to their centre (%.1f, %.1f) um" \
      [$inst getName] $count $worst $offset $gx $gy $cx $cy]
    incr moves
  }
  return $moves
}
puts "ECO: [eco_move_leaf_gates $block] leaf clock gates moved to their registers"

# DESIGN RULES
# A margin of its own: the flow's 20% for unrouted wires would rebuffer
# nets that meet the limit on their real wires.
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
repair_design_helper

# TIMING
# Setup is repaired to zero on extracted parasitics; routing is done, so
# no margin for it is kept.
set ::env(SETUP_SLACK_MARGIN) 0
repair_timing_helper -setup

# Routed hold needs no margin for what routing adds. The flow's 15 ps put
# 553 buffers into r21's packed rows for endpoints that already met hold.
set ::env(HOLD_SLACK_MARGIN) 2
repair_timing_helper -hold

# LEGALIZE NEW AND RESIZED CELLS
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $inst_before $name] && [dict get $inst_before $name] eq [inst_key $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [expr {[llength [$block getInsts]] - [llength $locked]}] cells new, resized or moved"

# WIRES OF CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $net_before $name] && [dict get $net_before $name] eq [net_key $net]} continue
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO: $changed nets to route again"

global_route -end_incremental
estimate_parasitics -global_routing
eco_report "after the edits, global-route parasitics for the changed nets"

# The edited database, with its global routes, is the end of this session.
# Detailed routing runs in a session of its own (eco_route.tcl): in run
# r19 it stopped in this session on a pin without access point (DRT-1231),
# and routing again in the same session gave 2,034,231 violations in its
# first round.
write_db $::env(RESULTS_DIR)/5_4_2_eco_edits.odb
