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
  if {$before eq $after} continue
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
