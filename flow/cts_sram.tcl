# SRAM GATES UP THE TREE
# The SRAM clock gates hang on the tree as leaf drivers, beside the leaf
# buffers of the registers, so that a macro pin is clocked a gate and its
# pin buffer after the gate's input while a flop is clocked one leaf buffer
# after it. That left the link tree's macro pins 40 to 60 ps behind its
# latest flop (run r17, global route, slow corner). Each gate here moves up
# the tree, one buffer level at a time, while that brings its macro pins
# nearer the middle of the flops' window. A level's gain is the delay from
# the input of the buffer that drives the gate's net to the gate's clock
# pin. Needs the tree, the SDC with propagated clocks and parasitics.
set block [ord::get_db_block]
scan_clock_off

proc sram_pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Window of each domain's flops, the controllers' own flops apart
set window [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master] || [string match u_occ_* [$inst getName]]} continue
  set pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/CLK"]
  if {$pin == ""} continue
  set clock [register_clock $pin]
  if {$clock == ""} continue
  set arrival [get_property $pin arrival_max_rise]
  set name [get_name $clock]
  if {[dict exists $window $name]} {
    lassign [dict get $window $name] low high
    dict set window $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  } else {
    dict set window $name [list $arrival $arrival]
  }
}

# Each gate with the macro clock pins it reaches, through its pin buffers
set gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {wclk rclk} {
    set net [[$inst findITerm $name] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    if {![string match ICG* [[$driver getMaster] getName]]} {
      error "cts_sram: [$inst getName]/$name is not behind a clock gate"
    }
    dict lappend gates [$driver getName] "[string map {\\ ""} [$inst getName]]/$name"
  }
}

set moves 0
dict for {gate_name pins} $gates {
  set gate [$block findInst $gate_name]
  set clock [register_clock [get_pins [lindex $pins 0]]]
  if {$clock == "" || ![dict exists $window [get_name $clock]]} {
    error "cts_sram: no flop window for the clock of $gate_name"
  }
  lassign [dict get $window [get_name $clock]] low high
  set target [expr {($low + $high) / 2.0}]
  set late [tcl::mathfunc::max {*}[lmap pin $pins {sram_pin_arrival $pin}]]
  set start $late
  set levels 0
  while 1 {
    set clock_iterm [$gate findITerm CLK]
    set net [$clock_iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    # Up to the tree's root buffer, never past it
    if {![string match BUF* [[$driver getMaster] getName]] || [string match *_root [$driver getName]]} break
    set parent [[$driver findITerm A] getNet]
    set gain [expr {[get_property [get_pins "[string map {\\ ""} $gate_name]/CLK"] arrival_max_rise] - \
      [get_property [get_pins "[string map {\\ ""} [$driver getName]]/A"] arrival_max_rise]}]
    set next [expr {$late - $gain}]
    if {abs($next - $target) >= abs($late - $target)} break
    $clock_iterm disconnect
    $clock_iterm connect $parent
    estimate_parasitics -placement
    set late [tcl::mathfunc::max {*}[lmap pin $pins {sram_pin_arrival $pin}]]
    incr levels
    incr moves
  }
  puts [format "CTS: %s up %d levels, macro pins %.1f -> %.1f ps, flops %.1f to %.1f ps" \
    $gate_name $levels $start $late $low $high]
}
puts "CTS: SRAM gates moved up $moves tree levels in all"
scan_clock_on
