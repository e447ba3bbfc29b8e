set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each inferred clock gate gets a tree of its own from the builder, so its
# registers are clocked a gate and two or three buffer levels after the free
# ones (up to 110 ps in run r11). The gates are pushed down to the leaves
# instead: every leaf buffer of a gated tree becomes a copy of the gate,
# and the original gate and its upper buffers go. A leaf gate then stands in
# for a leaf buffer of the register tree.

proc gate_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match ICG* $master] && ![string match u_occ_* [$inst getName]]}]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# GATE CLONES
# A leaf gate stands where a leaf buffer (BUFx16f, 15 to 18 ps at 12 to
# 23 fF, typical corner, 10 ps input slew) would be. A gate left with its
# registers on its own output (the synthesized ICGx1) becomes one too,
# since it is the leaf driver there (none in run r22: 442 gates became
# 2,865 leaf gates). From r18 to r24 the leaf gate was ICGx8DC, which
# matched a leaf buffer's delay (14 to 18 ps) but brought two faults: its
# CLK pin takes 6.4 fF against 2.35, which slowed the tree's last buffers
# (up to 119 ps of slew at the gates' CLK pins at the slow corner, r22),
# and the router's vias on its pins break the deck's V1.S.2 (corner-to-
# corner spacing of two V1 with M2 end-caps), a rule that the router's
# technology does not carry: 9 markers in the sign-off of r23, every one on
# an ICGx8DC. ICGx5 has the pin shapes of ICGx1 and ICGx4 (the pulse gates
# and the SRAM gates, no marker in r23's windows) and drives 23 fF with 35.6 ps of slew at the typical corner
# (66.7 ps at 46 fF, against the clock-pin limit of 60 ps), so a heavy
# leaf is split below.
set clone_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set resized_count 0
set gates {}
foreach inst [$block getInsts] {
  if {[gate_cell $inst]} {
    lappend gates $inst
  }
}
set clone_count 0
set removed_count 0
set ::gate_leaves {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated == "NULL"} continue

  # Buffers of the gate's own tree, leaves apart
  set uppers {}
  set leaves {}
  set mixed {}
  set direct 0
  set macros 0
  set nets [list $gated]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set macros 1
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        if {$net == $gated} {
          set direct 1
        }
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output == "NULL"} continue
      set buffers_below 0
      set registers_below 0
      foreach load [clock_loads $output] {
        set master [[$load getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set buffers_below 1
        }
        if {[regexp {^(SDFH|DFF)} [$master getName]]} {
          set registers_below 1
        }
        if {[$master isBlock]} {
          set macros 1
        }
      }
      if {$buffers_below} {
        lappend uppers $inst
        lappend nets $output
        if {$registers_below} {
          lappend mixed $inst
        }
      } else {
        lappend leaves $inst
      }
    }
  }
  if {$macros} {
    continue
  }
  if {$direct || [llength $leaves] == 0} {
    $gate swapMaster $clone_master
    incr resized_count
    lappend ::gate_leaves $gate
    continue
  }

  # One gate copy in place of each leaf buffer
  set enable [[$gate findITerm ENA] getNet]
  set test [[$gate findITerm SE] getNet]
  set clock [[$gate findITerm CLK] getNet]
  set index 0
  foreach leaf $leaves {
    set output [[$leaf findITerm Y] getNet]
    lassign [$leaf getLocation] x y
    set name "[$gate getName]_leaf[incr index]"
    set clone [odb::dbInst_create $block $clone_master $name]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    [$clone findITerm ENA] connect $enable
    [$clone findITerm SE] connect $test
    [$clone findITerm CLK] connect $clock
    [$leaf findITerm Y] disconnect
    [$leaf findITerm A] disconnect
    odb::dbInst_destroy $leaf
    [$clone findITerm GCLK] connect $output
    lappend ::gate_leaves $clone
    incr clone_count
  }

  # The builder can hang a register on an upper buffer's net beside the
  # buffers below (run r29: one register of u_initiator.u_w beside eight
  # leaf buffers). That buffer goes with the uppers, so a gate copy takes
  # its net, which by now holds the registers alone.
  foreach upper $mixed {
    set output [[$upper findITerm Y] getNet]
    lassign [$upper getLocation] x y
    set name "[$gate getName]_leaf[incr index]"
    set clone [odb::dbInst_create $block $clone_master $name]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    [$clone findITerm ENA] connect $enable
    [$clone findITerm SE] connect $test
    [$clone findITerm CLK] connect $clock
    [$upper findITerm Y] disconnect
    [$upper findITerm A] disconnect
    [$clone findITerm GCLK] connect $output
    lappend ::gate_leaves $clone
    incr clone_count
  }

  # The original gate and the buffers between it and the leaves
  foreach inst [concat $uppers [list $gate]] {
    set output [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    odb::dbInst_destroy $inst
    if {$output != "NULL" && [llength [clock_loads $output]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed_count
  }
}
puts "CTS: [llength $gates] clock gates become $clone_count leaf gates, $removed_count cells removed, $resized_count kept as leaves and resized to [$clone_master getName]"

# LEAF GROUPS
# The first tree hung 5 to 34 registers on a leaf (r23: 24 of 2,876 leaf
# gates drove 25 to 34, about 40 fF with their wire), and a gate copy
# stands where the first tree put its leaf buffer: in run r31 six of them
# stood 16 to 34 um in x from their flops (4_1_cts: _229340__leaf3 at x
# 88.7 um, its registers' centre at 102.6), which left 16 clock pins over
# 60 ps of slew at TT. Moved to the centre of their registers (run r32),
# the gates whose registers stand on both sides of a memory landed at the
# memory's edge: _229343__leaf3's six registers stand at x 86 to 91 and
# 121 um, on both sides of two input-queue memories, and the four of them
# 13 to 17 um from the gate at x 103.3 read 66.8 to 75.5 ps at TT.
# So each leaf gate's registers are cut into groups: a group whose box
# spans more than leaf_gate_span on its longer side is cut at the widest
# gap between its registers along that side, when that gap is over
# leaf_gate_gap (a memory with its rows' halo is 10.5 um wide), and a group of
# more than leaf_gate_loads registers (about 25 fF) is cut along its
# longer side into equal parts. The gate moves to the centre of the first
# group, and each further group gets a copy of the gate at its own centre,
# on the same enable, test enable and clock.
# The first tree's dummy loads on a gate's net go first: they balanced
# the first tree's leaf buffers, which the gates replace, and the second
# tree balances the gates themselves. In run r32 one of them (clkload563)
# hung beside _229343__leaf3's far registers.
set ::leaf_gate_loads 20
set ::leaf_gate_span 20.0
set ::leaf_gate_gap 10.0

# loads: {iterm x y} in database units. Returns a list of groups.
proc leaf_groups {loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $loads]
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set span [expr {double(max($dx, $dy)) / $dbu}]
  set sorted [lsort -integer -index $axis $loads]
  if {$span > $::leaf_gate_span} {
    set best_gap 0
    set best_at 0
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $best_gap} {
        set best_gap $gap
        set best_at $i
      }
    }
    if {double($best_gap) / $dbu > $::leaf_gate_gap} {
      return [concat [leaf_groups [lrange $sorted 0 [expr {$best_at - 1}]]] \
                     [leaf_groups [lrange $sorted $best_at end]]]
    }
  }
  if {$count <= $::leaf_gate_loads} {
    return [list $loads]
  }
  set parts [expr {int(ceil(double($count) / $::leaf_gate_loads))}]
  set size [expr {int(ceil(double($count) / $parts))}]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {[llength $group] > 0} {
      lappend groups $group
    }
  }
  return $groups
}

proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach load $group {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

set split_gates 0
set centred_gates 0
set split_copies 0
set dummy_loads 0
set new_leaves {}
foreach gate $::gate_leaves {
  set output [[$gate findITerm GCLK] getNet]
  if {$output == "NULL"} continue
  set loads {}
  foreach iterm [clock_loads $output] {
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      set floating 1
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
          set floating 0
        }
      }
      if {$floating} {
        odb::dbInst_destroy $inst
        incr dummy_loads
        continue
      }
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] == 0} continue
  set groups [leaf_groups $loads]
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  if {[llength $groups] == 1} {
    incr centred_gates
    continue
  }
  set part 0
  foreach group [lrange $groups 1 end] {
    set name "[$gate getName]_part[incr part]"
    set copy [odb::dbInst_create $block $clone_master $name]
    $copy setLocation {*}[group_centre $group]
    $copy setPlacementStatus PLACED
    foreach pin {ENA SE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend new_leaves $copy
    incr split_copies
  }
  incr split_gates
}
lappend ::gate_leaves {*}$new_leaves
puts "CTS: $dummy_loads dummy loads taken off the leaf gates' nets"
puts "CTS: $centred_gates leaf gates moved to their registers' centre"
puts "CTS: $split_gates leaf gates split into groups by $split_copies copies"
