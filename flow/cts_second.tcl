source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SECOND TREE
# Over the leaf drivers of each fast domain, which the tree stage left on
# the controller's output net
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -clk_nets {clk_lnk_tree clk_fab_tree} -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -dont_use_dummy_load
source [file join [file dirname [info script]] cts_split.tcl]
source [file join [file dirname [info script]] cts_branch.tcl]
estimate_parasitics -placement

# TREE ROOTS
# Each tree starts at an AO22 mux, which drove the wire to the tree's root
# buffer poorly (105 ps and 190 ps of slew on clk_fab). A strong buffer
# beside each mux now takes that wire. The tree builder takes a net with a
# buffer on it as built, so this comes after the tree.
foreach root {clk_lnk_tree clk_fab_tree clk_ring_tree} {
  lassign [[[[$block findNet $root] getFirstOutput] getInst] getLocation] x y
  insert_buffer -net $root -buffer_cell BUFx24_ASAP7_75t_SL -buffer_name ${root}_root \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -net_name ${root}_mux
}

# TIMING WITH THE TREE
# Port budgets count from the mean clock arrival, which the SDC finds only
# once the tree is built.
# The mean is measured with the wires' parasitics (see cts_finish.tcl).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SEAMARK_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] cts_sram.tcl]

puts "CTS: second tree"
report_clock_latency
report_insertion
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_2_cts_tree.odb
