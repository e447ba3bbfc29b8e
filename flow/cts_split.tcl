# WIDE TREE NETS
# The builder's last level can hang a dozen leaf drivers on one net across
# 120 um near the notch, which put their registers 100 ps behind the rest
# in the trial. Such a net is cut along its longer side into parts of about
# 50 um, and each part after the first gets a copy of the driver at its
# centre, fed from the same net as the driver.
# A net of eight or more tree buffers is cut the same way. In run r29 the
# fabric tree's level-4 buffer above the AXI target's skid buffers drove 16
# tree buffers (64 fF), with 48 ps of slew at its output and 75 ps and a
# 20 ps wire at its far load, and those port registers were clocked 35 ps
# after the fabric mean in func. Cut, on r29's placement, the latest
# fabric flop came 11.8 ps earlier (410.8 ps), the link tree's spread fell
# from 83.5 to 62.4 ps, and the latest port register of clk_fab came 27 ps
# after the mean (run r31, slow corner, estimated wires). Such a net is
# also cut into parts of at most eight tree buffers, however small its
# box: in run r31 the link tree's level-4 buffer clkbuf_4_3__f drove 18
# leaf cluster buffers over 42 by 46 um, 47 ps for its stage and 53 ps for
# the next at the slow corner with sign-off's parasitics, on the path to
# the latest link register.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_nets 0
set split_copies 0
foreach root {clk_lnk_tree clk_fab_tree} {
  set nets [list [$block findNet $root]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads {}
    set tree_loads 0
    set tree_iterms {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$inst getSourceType] == "TIMING"} {
        incr tree_loads
        lappend nets [[$inst findITerm Y] getNet]
        lassign [$iterm getAvgXY] found x y
        lappend tree_iterms [list $iterm $x $y]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    set by_count 1
    if {$tree_loads >= 8 && [llength $loads] == 0} {
      set loads $tree_iterms
      set by_count [expr {int(ceil($tree_loads / 8.0))}]
    } elseif {$tree_loads > 0 || [llength $loads] < 6} continue

    set box [$net getTermBBox]
    set width [expr {double([$box dx]) / $dbu}]
    set height [expr {double([$box dy]) / $dbu}]
    set parts [expr {max($by_count, int(ceil(max($width, $height) / 50.0)))}]
    if {$parts < 2} continue
    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set size [expr {int(ceil(double([llength $loads]) / $parts))}]

    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    for {set part 1} {$part < $parts} {incr part} {
      set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      if {[llength $group] == 0} continue
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name "[$driver getName]_part$part"
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      $copy setSourceType TIMING
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $output
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr split_copies
    }
    incr split_nets
  }
}
puts "CTS: $split_nets wide tree nets split by $split_copies driver copies"
