set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The trees are routed on
# M4 and above, where M5 has 19.
set_wire_rc -clock -layer M5

# CONTROLLER CELLS
# The RTL instantiates the pulse gate and both clock muxes as RVT cells.
# Their SLVT twins, of the same size, cut capture's insertion over func
# from 50 to 31 ps at the slow corner.
foreach controller {u_occ_lnk u_occ_fab} {
  foreach {cell master} {u_pulse_gate ICGx1_ASAP7_75t_SL u_scan_mux AO22x2_ASAP7_75t_SL u_test_mux AO22x2_ASAP7_75t_SL} {
    [$block findInst $controller.$cell] swapMaster [[ord::get_db] findMaster $master]
  }
}

# SRAM CLOCK GATES
# Left on the tree, the gates in front of the macros would be balanced on a
# short tree of their own and clock the macros well ahead of the flops.
# They come off here and go back on after the tree, each on the leaf net
# nearest to it, so that the macros hang on the register tree.
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    if {[lsearch -exact -index 0 $::sram_gates $gate] < 0} {
      set clock [$gate findITerm CLK]
      lappend ::sram_gates [list $gate [[$clock getNet] getName]]
      $clock disconnect
    }
  }
}
puts "CTS: [llength $::sram_gates] SRAM clock gates taken off the tree"
estimate_parasitics -placement

# SCAN CLOCK FEED
# clk_scan enters at equal distance from both controllers. One strong buffer
# beside the pin drives each controller's scan mux, and a third the ring
# clock mux.
set dbu [$block getDbUnitsPerMicron]

# The flow's SDC has no clk_scan clock, so placement's repair buffers its
# long wire as data, with small cells (run r17: BUFx3, BUFx3 and BUFx2,
# about 300 ps, ahead of the feed to the fabric controller). Every buffer
# between the port and the three clock muxes comes off here, and the port
# gets one strong buffer beside its pin.
set port_net [[$block findBTerm clk_scan] getNet]
set frontier [list $port_net]
set feed_old {}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend feed_old [$inst getName]
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend next $output
        }
      }
    }
  }
  set frontier $next
}
# remove_buffers with no names strips every buffer, the trees too.
if {[llength $feed_old] > 0} {
  remove_buffers {*}$feed_old
}
puts "CTS: [llength $feed_old] buffers taken off the clk_scan wire: $feed_old"
set scan_pin [[$block findBTerm clk_scan] getBBox]
set feed_x 3.0
set feed_y [expr {double([$scan_pin yMin] + [$scan_pin yMax]) / 2 / $dbu}]
insert_buffer -net [$port_net getName] -buffer_cell BUFx16f_ASAP7_75t_SL \
  -location [list 1.0 $feed_y] -buffer_name scan_port -net_name clk_scan_port
foreach {name load cell} {lnk u_occ_lnk.u_scan_mux/A2 BUFx24_ASAP7_75t_SL fab u_occ_fab.u_scan_mux/A2 BUFx24_ASAP7_75t_SL
                          ring u_ring_test_mux/A2 BUFx16f_ASAP7_75t_SL} {
  insert_buffer -net clk_scan -load_pins [get_pins $load] -buffer_cell $cell \
    -location [list $feed_x $feed_y] -buffer_name scan_feed_$name -net_name clk_scan_$name
}

# The feeds to the two controllers cross about 200 um of die. Unbuffered,
# that wire added 380 ps (link) and 610 ps (fabric) to the shift insertion
# (run r16). Repeaters every 40 um then took about 150 ps from the feed
# buffer to the scan mux in shift (r24, slow corner, estimated wires),
# most of it in six buffer delays. One BUFx24 halfway along an L-shaped
# path (across at the pin's height, then up or down to the controller)
# takes 85 to 89 ps there, and 64 to 66 ps on M7 at twice the width. The
# feed buffer alone left 97 ps of slew at the mux even on M7. A repeater
# that would land on a memory is moved to the nearer of its upper and
# lower edges, clear of the halo.
set ::scan_feed_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::scan_feed_keepouts [list [expr {[$box xMin] / double($dbu) - 3.0}] [expr {[$box yMin] / double($dbu) - 3.0}] \
      [expr {[$box xMax] / double($dbu) + 3.0}] [expr {[$box yMax] / double($dbu) + 3.0}]]
  }
}
proc scan_feed_clear {x y} {
  foreach box $::scan_feed_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set y [expr {($y - $y0 < $y1 - $y) ? $y0 : $y1}]
    }
  }
  return [list $x $y]
}
set scan_feed_repeaters 1
foreach name {lnk fab} {
  set load [get_pins u_occ_$name.u_scan_mux/A2]
  set mux [$block findInst u_occ_$name.u_scan_mux]
  set mux_box [$mux getBBox]
  set load_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2.0 / $dbu}]
  set load_y [expr {([$mux_box yMin] + [$mux_box yMax]) / 2.0 / $dbu}]
  set across [expr {abs($load_x - $feed_x)}]
  set length [expr {$across + abs($load_y - $feed_y)}]
  set count $scan_feed_repeaters
  # From the controller back towards the pin, each repeater driving the last
  set current $load
  for {set index $count} {$index >= 1} {incr index -1} {
    set distance [expr {$index * $length / ($count + 1)}]
    if {$distance <= $across} {
      set x [expr {$feed_x + ($load_x > $feed_x ? 1 : -1) * $distance}]
      set y $feed_y
    } else {
      set x $load_x
      set y [expr {$feed_y + ($load_y > $feed_y ? 1 : -1) * ($distance - $across)}]
    }
    set location [scan_feed_clear $x $y]
    set driver_net [get_name [get_nets -of_objects $current]]
    set buffer [insert_buffer -net $driver_net -load_pins $current -buffer_cell BUFx24_ASAP7_75t_SL \
      -location $location -buffer_name scan_feed_${name}_$index -net_name clk_scan_${name}_$index]
    puts "CTS: repeater [get_name $buffer] at $location"
    set current [get_pins -of_objects $buffer -filter "direction == input"]
  }
  puts [format "CTS: clk_scan feed to %s, %.0f um, %d repeaters" $name $length $count]
}

# CONTROLLER CLOCKS
# Each controller's own flops run on its raw clock port's net, beside the
# pulse gate and the test mux. They get a clock buffer of their own, so
# that no register hangs on a port without a tree cell between.
foreach port {clk_lnk clk_fab} {
  set port_net [[$block findBTerm $port] getNet]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    lappend pins [get_pins "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"]
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $pins] == 0} {
    error "CTS: no controller flops on $port"
  }
  set x [expr {double($sum_x) / [llength $pins] / $dbu}]
  set y [expr {double($sum_y) / [llength $pins] / $dbu}]
  insert_buffer -net [$port_net getName] -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_SL \
    -location [list $x $y] -buffer_name ${port}_controller -net_name ${port}_controller
  puts "CTS: [llength $pins] controller flops on $port behind ${port}_controller"
}

# GATED BRANCHES
# With -clk_nets the builder grows a tree only on the nets it is given, so
# every net behind an inferred clock gate (any ICG but the SRAM gates and
# the controllers' pulse gates) is added to the roots' list.
# Without this, an ICG would drive its registers unbuffered.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match u_occ_* [$inst getName]]} continue
  if {[lsearch -exact -index 0 $::sram_gates $inst] >= 0} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net != "NULL"} {
    lappend gated_nets [$net getName]
  }
}
puts "CTS: [llength $gated_nets] gated clock nets added to the tree roots"
set cts_args $::env(CTS_ARGS)
set roots_at [expr {[lsearch -exact $cts_args -clk_nets] + 1}]
set cts_args [lreplace $cts_args $roots_at $roots_at [concat [lindex $cts_args $roots_at] $gated_nets]]
set ::env(CTS_ARGS) $cts_args
