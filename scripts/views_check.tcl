foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

puts "begin netlist"
if {[catch {read_verilog $::env(CHECK_NETLIST); link_design seamark_tl} message]} {
  puts "FAIL cannot link $::env(CHECK_NETLIST): $message"
  exit 1
}
puts "end netlist"
puts "netlist [llength [get_cells *]] [llength [get_nets *]]"

# CONSTRAINTS
if {$::env(CHECK_SDC) ne ""} {
  puts "begin sdc"
  if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "FAIL cannot read $::env(CHECK_SDC): $message"
  }
  puts "end sdc"
  foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    puts "clock [get_name $clock] [get_property $clock period] $sources"
  }
}

# PARASITICS
# A driver without parasitics is accepted only on a net without loads, such
# as a dummy load's output or an unused input.
if {$::env(CHECK_SPEF) ne ""} {
  puts "begin spef"
  if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
    puts "FAIL cannot read $::env(CHECK_SPEF): $message"
  }
  puts "end spef"

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]

  set unannotated 0
  set partial 0
  set list ""
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) unannotated} $name -> unannotated]} {
      set list unannotated
    } elseif {[regexp {^Found (\d+) partially} $name -> partial]} {
      set list partial
    } elseif {$name ne "" && $list eq "unannotated"} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
      } else {
        puts "loaded $name (not found)"
        continue
      }
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {$loads > 0} {
        puts "loaded $name"
      }
    }
  }
  puts "parasitics [llength [get_nets *]] $unannotated $partial"
}
