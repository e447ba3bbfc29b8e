read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set edit $::env(SCAN_EDIT)

proc scan_flops {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The flop whose output net feeds this scan input directly, or NULL
proc predecessor {inst} {
  set net [[$inst findITerm SI] getNet]
  if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
    return NULL
  }
  set cell [[$net getFirstOutput] getInst]
  if {![string match SDF* [[$cell getMaster] getName]]} {
    return NULL
  }
  return $cell
}

# The one flop whose scan input this flop's output feeds directly, or NULL
proc successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net == "NULL"} {
    return NULL
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "SI"} {
      lappend found [$iterm getInst]
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

# Domain by the controller that drives the clock tree
proc domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL" && [$net getFirstOutput] != "NULL"} {incr depth} {
    set cell [[$net getFirstOutput] getInst]
    foreach {pattern domain} {u_occ_lnk.* link u_occ_fab.* fabric u_ring_test_mux ring} {
      if {[string match $pattern [$cell getName]]} {
        return $domain
      }
    }
    set pin [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    if {[$cell findITerm $pin] == "NULL"} {
      break
    }
    set net [[$cell findITerm $pin] getNet]
  }
  return none
}

# A flop inside a chain, linked directly to flops on both sides
proc inner_flop {block wanted} {
  foreach inst [scan_flops $block] {
    if {[predecessor $inst] != "NULL" && [successor $inst] != "NULL" && [domain $inst] == $wanted} {
      return $inst
    }
  }
  error "No inner scan flop in the $wanted domain"
}

switch $edit {
  none {}
  no_flops {
    # Every scan flop back to its functional twin, as if the swap had not run
    foreach inst [scan_flops $block] {
      regexp {^SDF[HL]x([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt
      set master [$db findMaster DFFHQNx[expr {min($size, 3)}]_ASAP7_75t_$vt]
      set name [$inst getName]
      set nets {}
      foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
      }
      lassign [$inst getLocation] x y
      set orient [$inst getOrient]
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block $master $name]
      foreach {pin net} $nets {
        if {$net != "NULL"} {
          [$flop findITerm $pin] connect $net
        }
      }
      $flop setOrient $orient
      $flop setLocation $x $y
      $flop setPlacementStatus PLACED
    }
  }
  open {
    set inst [inner_flop $block link]
    [$inst findITerm SI] disconnect
    puts "scan case: SI of [$inst getName] left open"
  }
  cross {
    # A link flop and a fabric flop trade places in their chains, so both
    # chains keep their ends and each holds one flop of the other domain.
    set link [inner_flop $block link]
    set fabric [inner_flop $block fabric]
    set link_next [[successor $link] findITerm SI]
    set fabric_next [[successor $fabric] findITerm SI]
    set link_in [[$link findITerm SI] getNet]
    set fabric_in [[$fabric findITerm SI] getNet]
    set link_out [$link_next getNet]
    set fabric_out [$fabric_next getNet]
    foreach {iterm net} [list [$link findITerm SI] $fabric_in [$fabric findITerm SI] $link_in \
        $link_next $fabric_out $fabric_next $link_out] {
      $iterm disconnect
      $iterm connect $net
    }
    puts "scan case: [$link getName] and [$fabric getName] trade places"
  }
  default {
    error "Unknown scan edit $edit"
  }
}

write_db $::env(CHECK_DB)
