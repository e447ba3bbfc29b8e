set block [ord::get_db_block]

# The first tree gives each domain its leaf drivers: buffers over the free
# registers and, once pushed down, the clock gates over the gated ones.
# Its upper levels are taken out here, and the builder grows a second tree
# over the leaf drivers alone in a session of its own (a second build in
# one session fails its characterization, CTS-0065). The builder walks
# through its own buffers, so the leaf buffers are marked as netlist cells.

source [file join [file dirname [info script]] cts_leaves.tcl]

set roots {}
foreach root {clk_lnk_tree clk_fab_tree} {
  set net [[[$block findInst u_occ_[string range $root 4 6].u_test_mux] findITerm Y] getNet]
  lassign [leaf_drivers $net] leaves uppers
  foreach inst $uppers {
    set output [$inst getFirstOutput]
    if {$output != "NULL"} {
      set output [$output getNet]
    }
    odb::dbInst_destroy $inst
    if {$output != "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $net
    [$iterm getInst] setSourceType NETLIST
  }
  # The builder keeps one sink of any two that stand at the same place and
  # leaves the other's clock pin unconnected: in run r33 the leaf gates
  # _229317__leaf8 and _229311__leaf8 stood at the same centre of their
  # registers (66.274, 90.860 um), and the first lost its clock, which
  # the ECO stage's check of undriven inputs found on the routed database.
  # A leaf driver that shares its place with another moves one site to the
  # right, as often as it takes; legalization places it later.
  set places [dict create]
  set nudged 0
  foreach iterm $leaves {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    while {[dict exists $places "$x $y"]} {
      incr x [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
    }
    if {$x != [lindex [$inst getLocation] 0]} {
      $inst setLocation $x $y
      incr nudged
    }
    dict set places "$x $y" 1
  }
  puts "CTS: [$net getName] rebuilt over [llength $leaves] leaf drivers, [llength $uppers] upper buffers removed, $nudged moved off a place another leaf driver holds"
  lappend roots [$net getName]
}
set ::rebuilt_roots $roots
