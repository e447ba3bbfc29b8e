# ECO ON THE ROUTED DATABASE, THRESHOLD SWAPS
# Setup repair on the routed database by threshold-voltage swaps alone, at
# both corners with extracted parasitics. This session chooses the swaps
# and writes them to eco_swaps.txt; eco_swap_apply.tcl makes them on the
# cleaned database. The three flavours of a cell share
# one layout but for their implant layers, so a swap leaves every pin and
# wire where it is and needs no routing. Buffers, sizing and pin swaps are
# left out for the same reason. Drivers of nets over their slew limit are
# swapped to SLVT in the same session.
source $::env(SCRIPTS_DIR)/load.tcl
file delete -force $::env(OBJECTS_DIR)/eco_swaps.txt
close [open $::env(RESULTS_DIR)/5_4_2_eco_none.sdc w]
load_design $::env(ECO_SWAP_INPUT) 5_4_2_eco_none.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# As in eco_repair.tcl: the SPEF before the constraints, so that the port
# budgets' reference register is chosen on extracted wires, and again after
# them for the port loads.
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
  report_check_types -max_slew -violators -format end -max_count 5
}
eco_report "before the swaps"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set cell_count [llength [$block getInsts]]
set net_count [llength [$block getNets]]

# SETUP
# A swap marks the cell's nets for the global router, which must be in its
# incremental mode in this session or it crashes (signal 11 in
# addDirtyNet). That mode also takes the marked nets' wires (355 nets on
# r22), so this session's database is not kept.
global_route -start_incremental

# CLOCK SKEW
# The project's clock target holds skew within each fast domain to 80 ps
# at the slow corner in every mode, register and memory clock pins
# together (check-clocks). Routing spreads the tree's arrivals: run r32's
# link tree read 75.2 ps at global route and 85.7 ps on its final
# database, its earliest registers behind the level-4 buffers
# clkbuf_4_5__f and clkbuf_4_5__f_part1 (SLVT), and a probe with those
# two in RVT read 70.1 ps. Here, while a domain's spread in func is over
# eco_skew_target, the earliest pin's tree cells are tried from the root
# down, and the first whose branch ends eco_skew_room ps or more before
# the domain's latest pin takes its next slower flavour (SLVT to LVT to
# RVT, one layout). A swap stays if the spread falls, the worst hold slack
# at both corners keeps eco_skew_hold_floor (or its value before, if
# lower) and the worst setup slack keeps eco_skew_setup_floor, which the
# setup swaps below then repair; else it goes back and the next cell down
# is tried. Times are in ps.
set eco_skew_target 78.0
set eco_skew_room 12.0
set eco_skew_hold_floor 2.0
set eco_skew_setup_floor -5.0
proc skew_driver_cells {pin_name} {
  # Tree cells above a clock pin, from the pin up to the first cell that
  # is not a buffer or a leaf gate (the controller's mux).
  set cells {}
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match u_occ_* [$inst getName]] || ![regexp {^(BUF|ICG)} $master]} break
    lappend cells $inst
    set iterm [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} break
  }
  return $cells
}
proc slower_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  }
  return NULL
}
# Latency of each pin's active edge at the slow corner, midway between
# early and late, as check-clocks and sign-off take it (the SDC's clock
# arrival procedures, per corner). A memory's write clock has timing
# checks and no arc to an output, so its edge comes from those.
proc skew_edge {vertex} {
  set active [::clock_arrival::active_edge $vertex]
  if {$active ne ""} {
    return $active
  }
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}
proc skew_arrivals {clock_name pins} {
  set corner [lindex $::env(CORNERS) 0]
  scan_clock_off
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set edge [skew_edge $vertex]
    set times [expr {$edge eq "" ? {} : [::clock_arrival::at_vertex $vertex $edge]}]
    if {![dict exists $times $clock_name $corner]} {
      error "ECO: no $clock_name arrival at $pin at the $corner corner"
    }
    lappend arrivals [sta::time_sta_ui [dict get $times $clock_name $corner]]
  }
  scan_clock_on
  return $arrivals
}
proc skew_balance {clock_name} {
  global eco_skew_target eco_skew_room eco_skew_hold_floor eco_skew_setup_floor
  set block [ord::get_db_block]
  # The domain's clock pins, as check-clocks takes them
  scan_clock_off
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set names {wclk rclk}
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]] && ![string match u_occ_* [$inst getName]]} {
      set names CLK
    } else {
      continue
    }
    foreach name $names {
      set pin_name "[string map {\\ ""} [$inst getName]]/$name"
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} continue
      set clock [register_clock $pin]
      if {$clock ne "" && [get_name $clock] eq $clock_name} {
        lappend pins $pin_name
      }
    }
  }
  scan_clock_on
  # Each tree cell's branch: the indices of the pins below it
  set branch [dict create]
  set above [dict create]
  set index 0
  foreach pin $pins {
    set cells [skew_driver_cells $pin]
    dict set above $index $cells
    foreach inst $cells {
      dict lappend branch [$inst getName] $index
    }
    incr index
  }
  set swaps {}
  set tried [dict create]
  for {set round 1} {$round <= 40} {incr round} {
    set arrivals [skew_arrivals $clock_name $pins]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$high - $low}]
    if {$round == 1} {
      puts [format "ECO: %s skew %.1f ps in func at the slow corner (%.1f to %.1f), %d clock pins" \
        $clock_name $skew $low $high [llength $pins]]
    }
    if {$skew <= $eco_skew_target} break
    set early [lsearch -exact $arrivals $low]
    set hold_before [sta::worst_slack -min]
    set setup_before [sta::worst_slack -max]
    # From the root down
    set taken 0
    foreach inst [lreverse [dict get $above $early]] {
      set name [$inst getName]
      if {[dict exists $tried $name]} continue
      set target [slower_flavour $inst]
      if {$target eq "NULL"} continue
      set branch_high [tcl::mathfunc::max {*}[lmap i [dict get $branch $name] {lindex $arrivals $i}]]
      if {$branch_high > $high - $eco_skew_room} continue
      set before [[$inst getMaster] getName]
      $inst swapMaster $target
      set after_arrivals [skew_arrivals $clock_name $pins]
      set after [expr {[tcl::mathfunc::max {*}$after_arrivals] - [tcl::mathfunc::min {*}$after_arrivals]}]
      set hold [sta::worst_slack -min]
      set setup [sta::worst_slack -max]
      if {$after >= $skew - 0.5 || $hold < min($hold_before, $eco_skew_hold_floor)
          || $setup < min($setup_before, $eco_skew_setup_floor)} {
        $inst swapMaster [[ord::get_db] findMaster $before]
        dict set tried $name 1
        puts [format "ECO: %s to %s kept back: skew %.1f ps, hold %.2f ps, setup %.2f ps" \
          $name [$target getName] $after $hold $setup]
        continue
      }
      puts [format "ECO: %s to %s (%d clock pins below): %s skew %.1f to %.1f ps, hold %.2f ps, setup %.2f ps" \
        $name [$target getName] [llength [dict get $branch $name]] $clock_name $skew $after $hold $setup]
      lappend swaps $inst
      set taken 1
      break
    }
    if {!$taken} {
      puts [format "ECO: %s skew %.1f ps: no tree cell above its earliest pin can take a slower flavour" $clock_name $skew]
      break
    }
  }
  set arrivals [skew_arrivals $clock_name $pins]
  puts [format "ECO: %s skew %.1f ps after %d tree cell swaps" $clock_name \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $swaps]]
  return $swaps
}
set skew_swaps {}
foreach clock_name {clk_lnk clk_fab} {
  lappend skew_swaps {*}[skew_balance $clock_name]
}
# Swaps are cheap and the misses few, so every failing endpoint is worked
# on, with a small margin for sign-off's own extraction.
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose

# SWAPS ONLY
# Anything but a change of flavour would need routing. The swap move also
# takes a hold cell for a buffer of another flavour (HB4xp67 to BUFx4 on
# r23), and such a change goes back.
if {[llength [$block getInsts]] != $cell_count || [llength [$block getNets]] != $net_count} {
  error "ECO: the repair added or removed cells or nets"
}
set swapped {}
set other 0
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before eq $after || [lsearch -exact $skew_swaps $inst] >= 0} continue
  regsub {_ASAP7_75t_(R|L|SL)$} $before "" before_base
  regsub {_ASAP7_75t_(R|L|SL)$} $after "" after_base
  if {$before_base ne $after_base} {
    $inst swapMaster [[ord::get_db] findMaster $before]
    incr other
    continue
  }
  lappend swapped $inst
}
puts "ECO: [llength $swapped] cells swapped to a faster flavour, $other other changes taken back"
foreach inst $skew_swaps {
  if {[lsearch -exact $swapped $inst] < 0} {
    lappend swapped $inst
  }
}

# HOLD CELLS ON SETUP MISSES
# The changes taken back above are the swap move's own way of speeding up
# a hold cell: it takes an HB4xp67 for a BUFx4, which needs routing, since
# the HB cells' own faster flavours are barred from the flow (*xp* in
# DONT_USE_CELLS). In run r31 the AXI target's skid-buffer heads still
# missed setup after routing (-9.99 ps) behind the port hold chains that
# their functional hold at the fast corner needs. Here a hold cell on a
# path that misses setup by eco_setup_margin takes its SLVT flavour, which
# keeps its layout, where its output's worst hold check at each corner
# keeps eco_hold_floor ps and the endpoint gains; otherwise it goes back.
# Times are in ps, the Liberty unit.
set eco_setup_margin 5.0
set eco_hold_floor 5.0
proc eco_hold_slack {pin_name} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -through [get_pins $pin_name] -scenes $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc eco_setup_slack {endpoint} {
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
  return [get_property $path slack]
}
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  # Path objects last only until the next timing query: each path's hold
  # cells are read out first.
  set candidates {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set pin_name [get_full_name $pin]
      if {[get_ports -quiet $pin_name] ne "" || [get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {([string match port_hold* $name] || [string match hold* $name])
          && [regexp {^((BUF|HB)[^_]*_ASAP7_75t)_(R|L)$} $master -> base]} {
        lappend cells [list $name $pin_name ${base}_SL]
      }
    }
    if {[llength $cells] > 0} {
      lappend candidates [list [get_full_name [get_property $path endpoint]] $cells]
    }
  }
  set taken 0
  foreach candidate $candidates {
    lassign $candidate endpoint cells
    foreach cell $cells {
      set slack [eco_setup_slack $endpoint]
      if {$slack >= $eco_setup_margin} break
      lassign $cell name pin_name target
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] eq $target} continue
      set before [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $target]
      set hold [eco_hold_slack $pin_name]
      set gain [expr {[eco_setup_slack $endpoint] - $slack}]
      if {$hold < $eco_hold_floor || $gain <= 0} {
        $inst swapMaster [[ord::get_db] findMaster $before]
        continue
      }
      puts [format "ECO: hold cell %s to %s on the path to %s: setup %+.2f ps, hold %.2f ps" \
        $name $target $endpoint $gain $hold]
      if {[lsearch -exact $swapped $inst] < 0} {
        lappend swapped $inst
      }
      incr taken
    }
  }
  incr hold_swaps $taken
  if {$taken == 0} break
}
puts "ECO: $hold_swaps hold cells swapped to SLVT on setup misses"

# SLEW
# A pin over its slew limit takes its net's driver in the fastest flavour,
# and the driver of that driver's input as well when it is a buffer, since
# a slow edge passes on. In run r25 a chain of BUFx24 repeaters in RVT
# carried scan_en to 122 clock-gate SE pins at 350 ps against 320 at SS.
# Such a swap may take its share of the SLVT limit; check-slvt counts it.
proc slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators -format end
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc fastest_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}
set slew_pins [slew_violators]
set slew_swaps 0
foreach pin_name $slew_pins {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  set chain {}
  if {$driver ne "NULL"} {
    lappend chain [$driver getInst]
    set input [[$driver getInst] findITerm A]
    if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
      set upstream [[$input getNet] getFirstOutput]
      if {$upstream ne "NULL" && [regexp {^BUF} [[[$upstream getInst] getMaster] getName]]} {
        lappend chain [$upstream getInst]
      }
    }
  }
  foreach inst $chain {
    set master [fastest_flavour $inst]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    if {[lsearch -exact $swapped $inst] < 0} {
      lappend swapped $inst
    }
    incr slew_swaps
  }
}
puts "ECO: [llength $slew_pins] pins over their slew limit, $slew_swaps drivers swapped to SLVT, [llength [slew_violators]] pins over after"

# HOLD
# A faster cell also shortens the short paths through it. A swapped cell
# whose output then misses hold at either corner goes back to its flavour.
set reverted 0
foreach inst $swapped {
  set name [string map {\\ ""} [$inst getName]]
  set worst 1e9
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  if {$worst < 0} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    incr reverted
  }
}
puts "ECO: $reverted swaps taken back for hold"

eco_report "after the swaps"

set out [open $::env(OBJECTS_DIR)/eco_swaps.txt w]
foreach inst $swapped {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $out [list [$inst getName] $master]
  }
}
close $out
