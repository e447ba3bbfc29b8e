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
# 23 fF, typical corner, 10 ps input slew) would be, so it is sized to
# match one: ICGx8DC takes 14 to 18 ps there, ICGx4 21 to 30 ps; ICGx4
# leaves took 35 to 48 ps at the slow corner in run r21. A gate left
# with its registers on its own output (the synthesized ICGx1) becomes one
# too, since it is the leaf driver there (none in run r22: 442 gates became
# 2,865 leaf gates). The larger gate has costs, read in r22: its CLK pin
# takes 6.4 fF against 2.35, so the tree's last buffers slowed (up to
# 119 ps of slew at the gates' CLK pins at the slow corner), and its ENA
# setup is about 23 ps longer.
set clone_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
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
      foreach load [clock_loads $output] {
        set master [[$load getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set buffers_below 1
        }
        if {[$master isBlock]} {
          set macros 1
        }
      }
      if {$buffers_below} {
        lappend uppers $inst
        lappend nets $output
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
