# ECO ON THE ROUTED DATABASE
# Reads the routed and filled database and writes the one that the finish
# stage starts from.
#
# FLOATING DUMMY LOADS
# The first tree session's builder hangs dummy loads on its nets to balance
# them. The later sessions take the first tree's upper buffers and the
# gated trees' buffers away, and with them the drivers of some of those
# nets, so that a few dummy loads keep an input on a net with no driver
# (17 in the global-route netlist of run r17, found by sign-off's structure
# check). A cell whose inputs are all undriven and whose outputs drive
# nothing does no work and leaves a floating gate in silicon: it goes, with
# its nets, and fillers take its sites. Any other cell with an undriven
# input stops the stage.
file delete -force $::env(RESULTS_DIR)/5_4_eco.odb
read_db [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$::env(RESULTS_DIR)/5_3_fillcell.odb"}]
set block [ord::get_db_block]

proc net_driven {net} {
  if {[$net getFirstOutput] != "NULL"} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT" || [$bterm getIoType] == "INOUT"} {
      return 1
    }
  }
  return 0
}

set removed {}
set defects {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} continue
  set inputs 0
  set undriven 0
  set drives 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      incr inputs
      if {$net == "NULL" || ![net_driven $net]} {
        incr undriven
      }
    } elseif {[$iterm isOutputSignal] && $net != "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        incr drives
      }
    }
  }
  if {$undriven == 0} continue
  if {$undriven == $inputs && $drives == 0} {
    lappend removed $inst
  } else {
    lappend defects "[$inst getName] ([$master getName]): $undriven of $inputs inputs undriven, drives $drives nets"
  }
}
if {[llength $defects] > 0} {
  puts "ECO: cells with an undriven input that do work:"
  foreach line $defects {
    puts "  $line"
  }
  error "ECO: [llength $defects] cells with undriven inputs drive a load"
}

foreach inst $removed {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  puts "ECO: removed [$inst getName] ([[$inst getMaster] getName]), floating input"
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "ECO: [llength $removed] floating cells removed"

# Fillers in the freed sites
if {[llength $removed] > 0} {
  filler_placement $::env(FILL_CELLS)
}
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
