puts "begin liberty"
if {[catch {read_liberty $::env(CHECK_MODEL)} message]} {
  puts "FAIL cannot read $::env(CHECK_MODEL): $message"
  exit 1
}
puts "end liberty"

set cells [get_lib_cells -quiet */seamark_tl]
puts "cells [llength $cells]"
if {[llength $cells] != 1} {
  exit
}

# Bus bits stand for their bus
foreach pin [get_lib_pins -of_objects $cells] {
  if {![$pin is_bus]} {
    puts "pin [get_property $pin direction] [get_property $pin is_clock] [get_name $pin]"
  }
}

foreach arc_set [$cells timing_arc_sets] {
  set from [$arc_set from]
  if {$from ne "NULL"} {
    puts "arc [get_name $from] [get_name [$arc_set to]] [$arc_set role]"
  }
}
