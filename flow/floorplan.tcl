# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
# Flops are counted at the size of the scan twins that replace them after
# the floorplan, so the starting utilization holds for the placed design.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# OUTLINE
# The die is fixed at the size that 54% starting utilization gave the RTL
# at its freeze: a 302.40 x 231.12 um rectangle (1.3:1) less the lower-right
# quarter, which the link layer owns. Later RTL or ECO changes leave it
# where it is, and the starting utilization is reported against it.
set width 302.40
set height 231.12
set margin 2.16
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]

set die [list 0 0  $notch_x 0  $notch_x $notch_y  $width $notch_y  $width $height  0 $height]
set core [list $margin $margin \
  [expr {$notch_x - $margin}] $margin \
  [expr {$notch_x - $margin}] [expr {$notch_y + $margin}] \
  [expr {$width - $margin}] [expr {$notch_y + $margin}] \
  [expr {$width - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]

initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core_area [expr {0.75 * $width * $height - 2.0 * $margin * ($width + $height) + 4.0 * $margin * $margin}]
puts [format "Floorplan: die %.2f x %.2f um, notch %.2f x %.2f um, core %.0f um2" \
  $width $height $notch_x $notch_y $core_area]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# NOTCH KEEP-OUT
# The link layer owns the notch. Hard blockages on every metal keep our
# signal and supply wires out of it, and a placement blockage covers the
# band between the die edge and the core.
set notch_lx [expr {round($notch_x * $dbu)}]
set notch_uy [expr {round($notch_y * $dbu)}]
set die_ux [expr {round($width * $dbu)}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] == "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_lx 0 $die_ux $notch_uy
  }
}
set band [expr {round($margin * $dbu)}]
odb::dbBlockage_create $block [expr {$notch_lx - $band}] 0 $die_ux [expr {$notch_uy + $band}]
