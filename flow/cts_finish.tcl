source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_cts_tree.odb 4_cts.sdc

# TIMING WITH THE TREE
# Both corners from here on. Port budgets count from the mean clock
# arrival, which the SDC finds only once the tree is built. It is read
# after the parasitics, as sign-off reads it after extraction: read before
# them in run r22, it gave the link ports a reference register that the
# estimate then clocked at 303 ps against a mean of 386 ps (slow corner),
# and the repair read about 80 ps of hold miss at every link input that
# sign-off's reference would not show. The SDC's port loads then need the
# parasitics estimated again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SEAMARK_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]

# Tree buffers at a row's end move onto a strap of their rail before
# repair, which then sees them where they will stand.
set block [ord::get_db_block]
source [file join [file dirname [info script]] cts_supply.tcl]
estimate_parasitics -placement

# ENABLE NETS
# The tree stage clones each clock gate into leaf gates after the placement
# stage's repair has run, so one enable net can reach 25 gates: in run r22
# an AO21x1 drove 25 ENA pins at 638 ps of slew, and timing repair opened at
# -385.6 ps there and took most of the stage's hour. Slew, capacitance and
# fanout are repaired first; clock nets are left alone by repair_design.
repair_design_helper
estimate_parasitics -placement

# Input ports' hold misses get their buffers on the ports' own branches
# before timing repair can put delay cells on shared D pins.
source [file join [file dirname [info script]] port_hold.tcl]
port_hold_repair placement 1

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
# A buffer that stood over a memory's halo before legalization finds no
# strap there, and legalization can then put it at a row's end: in run
# r33 clkbuf_2_1_0_clk_lnk_tree went from x 126.8 to the far end of the
# channel between two input-queue memories, where r32's had stood, and
# the probe's static drop peaked there at 3.05% of VDD. So the buffers are
# measured again once legal, and those over the limit move and are
# legalized once more.
lassign [supply_moves $block] ::supply_moved ::supply_straps ::supply_blocks
puts "CTS: [llength $::supply_moved] clock buffers moved onto a strap of their rail after legalization"
detailed_placement
check_placement -verbose
supply_report
estimate_parasitics -placement

# SCAN FEED WIRES
# The two long clk_scan feeds route at twice the spacing. They keep the
# layers' own widths, because M4 to M7 allow only the widths of their
# width tables: at twice the width (0.048 and 0.064 um) the fabric feed
# ended detailed routing of r25 with 12 Rect Only violations on M5. The
# rule goes on after repair, so that the resizer never sees it.
set block [ord::get_db_block]
create_ndr -name scan_feed -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set feed_rule [$block findNonDefaultRule scan_feed]
set feed_nets 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_feed_(lnk|fab)} [$inst getName]]} continue
  [[$inst findITerm Y] getNet] setNonDefaultRule $feed_rule
  incr feed_nets
}
puts "CTS: $feed_nets clk_scan feed nets on rule scan_feed"

puts "CTS: after repair"
report_clock_latency
report_insertion
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
