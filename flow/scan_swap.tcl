# SCAN FLOPS
# Synthesis maps every functional flop to DFFHQNx1, whose scan twin SDFHx1
# has the same D, CLK and QN pins and adds SE and SI. The twins differ in
# their pin lists, so each flop is rebuilt under its own name rather than
# swapped in place. SI stays open until the chains are stitched after global
# placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  error "No scan_en net"
}

# The reset synchronizers and the clock controllers' own flops stay off the
# chains. Their flops have an asynchronous reset, for which the kit has no
# scan flop.
set unscanned {u_occ_lnk.* u_occ_fab.* u_rst_* u_peer_rst_* u_lnk_rst_ring.* u_fab_rst_ring.*}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
    error "Flop $name is a [$master getName], which has no scan twin"
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status != "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

puts "Scan: $swapped flops swapped for their scan twins, $kept left unscanned"
