# ECO on a global-route database: place every port again by flow/pins.tcl,
# then find pin access and route globally again, with the same settings as
# the flow's global-route stage. Timing repair is not repeated: only the
# notch pins' shapes change (0.2 um to 0.5 um long, same x).
#
# Run r17 used it once, on the global-route database of commit 394471a,
# whose notch pins were 0.2 um long:
#   make -C $FLOW_HOME ... run RUN_SCRIPT=flow/eco_notch_pins.tcl
# It writes 5_1_grt_pins.odb beside 5_1_grt.odb. A clean build places the
# same pins from the floorplan on and does not need it.
#
# Since then flow/pins.tcl puts the notch's upper-edge pins on M5 only
# (commit after r17's scratch run), so on r17's database this script would
# now stop at its own check that no pin changes layer.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]

proc notch_pins {} {
  set lines {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {![string match lnk_tx_* [$term getName]] && [$term getName] ne "clk_lnk"} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend lines "[$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort -dictionary $lines]
}
set before [notch_pins]
source $::env(IO_CONSTRAINTS)
set after [notch_pins]
set changed 0
foreach old $before new $after {
  lassign $old name layer x0 y0 x1 y1
  lassign $new name2 layer2 nx0 ny0 nx1 ny1
  if {$name ne $name2 || $layer ne $layer2 || $x0 != $nx0 || $x1 != $nx1} {
    error "eco_notch_pins: $name moved or changed layer: $old -> $new"
  }
  if {$y1 != $ny1} {
    incr changed
  }
}
puts "eco_notch_pins: [llength $after] notch pins, $changed longer"

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_pins.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_antennas

set ::clock_tree_built 1
source $::env(SEAMARK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_pins.odb
