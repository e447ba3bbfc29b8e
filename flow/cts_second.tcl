source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SECOND TREE
# Over the leaf drivers of each fast domain, which the tree stage left on
# the controller's output net
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# The builder's H-tree over some 1,800 leaf drivers ran 7 to 8 levels deep
# (r24). Leaf drivers within 25 um are clustered ten at a time under one
# buffer first, which left 4 levels and took 33 ps (link) and 8 ps
# (fabric) off the latest register in func (trial on r24's placement,
# slow corner). BUFx24 is offered for the long upper wires: in r24 two
# nets at levels 3 and 5 of the link tree ran 76 and 108 um with BUFx16f
# drivers and 93 ps of slew at their far loads.
# The builder also puts a repeater on any tree wire longer than its own
# buffer distance, and on run r31's tree those repeaters made the latest
# registers late: the fabric tree's subtree behind the one-load buffer
# clkbuf_2_1_0 reached its registers 319 ps after the root on average
# against 281 to 305 ps for the other level-2 subtrees, and held the
# latest fabric register (340.1 ps in func, slow corner, sign-off's
# parasitics). A BUFx24 drives 100 um of M5 with less delay than a
# repeater adds, so the buffer distance is 100 um: on r31's placement the
# latest register then came 43 ps (link) and 41 ps (fabric) earlier in
# func, with skew 61.2 and 72.4 ps (trial t4, slow corner, estimated
# wires).
clock_tree_synthesis -clk_nets {clk_lnk_tree clk_fab_tree} -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -dont_use_dummy_load \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25 \
  -distance_between_buffers 100
source [file join [file dirname [info script]] cts_split.tcl]
source [file join [file dirname [info script]] cts_branch.tcl]
estimate_parasitics -placement

# BUFFERS IN SERIES
# The builder can end a buffered wire segment on a branch point, so that
# two tree buffers stand side by side with nothing else between them
# (three such pairs at level 2 of the fabric tree, 23 ps each). The second
# of each pair goes.
set series {}
foreach root {clk_lnk_tree clk_fab_tree} {
  foreach entry [tree_levels [$block findNet $root]] {
    set output [[[lindex $entry 1] findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {[$next getSourceType] != "TIMING" || ![string match BUF* [[$next getMaster] getName]]} continue
    set box [$output getTermBBox]
    if {[$box dx] + [$box dy] > 3 * $dbu} continue
    lappend series [$next getName]
  }
}
# remove_buffers with no names strips every buffer, the trees too.
if {[llength $series] > 0} {
  remove_buffers {*}$series
}
puts "CTS: [llength $series] tree buffers in series removed: $series"
estimate_parasitics -placement

# TREE ROOTS
# Each tree starts at an AO22 mux, which drove the wire to the tree's root
# buffer poorly (105 ps and 190 ps of slew on clk_fab). The root buffer of
# each fast tree now moves beside its mux and takes the wire itself, which
# saved 23 ps (link) and 6 ps (fabric) against a second BUFx24 there. The
# ring tree, built in the tree stage, gets a strong buffer beside its mux.
# The tree builder takes a net with a buffer on it as built, so this comes
# after the tree.
foreach root {clk_lnk_tree clk_fab_tree} {
  set net [$block findNet $root]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    error "CTS: $root drives [llength $loads] cells, not the tree's root buffer alone"
  }
  [lindex $loads 0] setLocation $x $y
  puts "CTS: [[lindex $loads 0] getName] moved beside the mux of $root"
}
lassign [[[[$block findNet clk_ring_tree] getFirstOutput] getInst] getLocation] x y
insert_buffer -net clk_ring_tree -buffer_cell BUFx24_ASAP7_75t_SL -buffer_name clk_ring_tree_root \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -net_name clk_ring_tree_mux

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
