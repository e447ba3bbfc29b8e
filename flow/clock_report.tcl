# The functional clock at a register's clock pin. Under the merged
# constraints every scanned register also sees clk_scan, whose later
# arrival would then be read as the register's: measures hold it off at
# the controllers' scan muxes and the ring mux while they run.
proc scan_clock_off {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_pins u_ring_test_mux/A1]
}
proc scan_clock_on {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins u_ring_test_mux/A1]
}
proc register_clock {pin} {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] ne "clk_scan"} {
      lappend clocks $clock
    }
  }
  return [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : ""}]
}

# INSERTION AND SKEW
# Arrival at the register clock pins of each domain, flops and macros apart,
# without the controllers' own flops on the raw clocks. The tool's own skew
# report mixes all of them.
proc report_insertion {} {
  scan_clock_off
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins {wclk rclk}
      set kind macros
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]] && ![string match u_occ_* [$inst getName]]} {
      set pins CLK
      set kind flops
    } else {
      continue
    }
    foreach name $pins {
      set pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/$name"]
      if {$pin == ""} continue
      set clock [register_clock $pin]
      if {$clock == ""} continue
      dict lappend arrivals "[get_name $clock] $kind" \
        [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  puts [format "%-18s %6s %9s %9s %9s %9s %9s" group pins slow_min slow_max slow_mean spread fast_max]
  foreach key [lsort [dict keys $arrivals]] {
    set slow [lmap entry [dict get $arrivals $key] {lindex $entry 0}]
    set fast [lmap entry [dict get $arrivals $key] {lindex $entry 1}]
    set low [tcl::mathfunc::min {*}$slow]
    set high [tcl::mathfunc::max {*}$slow]
    set mean [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
    puts [format "%-18s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $key [llength $slow] $low $high $mean \
      [expr {$high - $low}] [tcl::mathfunc::max {*}$fast]]
  }
  scan_clock_on
}
