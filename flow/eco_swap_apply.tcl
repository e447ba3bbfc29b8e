# ECO ON THE ROUTED DATABASE, SWAPS MADE
# The swaps that eco_swap.tcl chose, made on the database that it read
# (ECO_SWAP_INPUT: the routed ECO's, or the cleaned one without it) in a
# session without the timer or the global router, so that every wire stays.
# Writes 5_4_3_eco_swapped.odb, the ECO stage's last database (flow.mk).
file delete -force $::env(RESULTS_DIR)/5_4_3_eco_swapped.odb
read_db $::env(RESULTS_DIR)/$::env(ECO_SWAP_INPUT)
set block [ord::get_db_block]

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] != "NULL"} {
      incr count
    }
  }
  return $count
}
set routed_count [routed_nets $block]

set handle [open $::env(OBJECTS_DIR)/eco_swaps.txt]
set swaps [split [string trim [read $handle]] "\n"]
close $handle
set count 0
foreach line $swaps {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst == "NULL" || $master == "NULL"} {
    error "ECO: cannot swap $name to $master_name"
  }
  set before [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $before ""] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master_name ""]} {
    error "ECO: $name from $before to $master_name is not a swap of flavour"
  }
  $inst swapMaster $master
  incr count
}

# Port routes that the deck rejects, rebuilt by hand (eco_port_route.tcl),
# where ECO_PORT_ROUTES names any (config.mk)
if {[info exists ::env(ECO_PORT_ROUTES)] && [string trim $::env(ECO_PORT_ROUTES)] ne ""} {
  source [file join [file dirname [info script]] eco_port_route.tcl]
}

if {[routed_nets $block] != $routed_count} {
  error "ECO: [expr {$routed_count - [routed_nets $block]}] nets lost their wires"
}
puts "ECO: $count swaps made, $routed_count routed nets kept"
write_db $::env(RESULTS_DIR)/5_4_3_eco_swapped.odb
