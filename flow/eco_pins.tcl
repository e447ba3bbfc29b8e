# ECO on a global-route database: place every port again by flow/pins.tcl,
# then find pin access and route globally again, with the same settings as
# the flow's global-route stage. Timing repair is not repeated: a port may
# change layer or length, never its place along the edge, which the script
# checks.
#
# Run r18 used it on the global-route database of commit 1672ed8, whose
# top-edge pins alternated between M5 and M7, after the detailed router
# found no path for the M7 ones; the pins.tcl of the following commit puts
# them all on M5:
#   make -C $FLOW_HOME ... run RUN_SCRIPT=flow/eco_pins.tcl
# It writes 5_1_grt_pins.odb beside 5_1_grt.odb. A clean build places the
# same pins from the floorplan on and does not need it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Centre along the edge and layer of every port
proc port_places {} {
  set places [dict create]
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set vertical [expr {[$box getDY] > [$box getDX]}]
        set along [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        dict set places [$term getName] [list [[$box getTechLayer] getName] $along]
      }
    }
  }
  return $places
}
set before [port_places]
source $::env(IO_CONSTRAINTS)
set after [port_places]
set changed 0
dict for {name old} $before {
  lassign $old layer along
  lassign [dict get $after $name] new_layer new_along
  if {$along != $new_along} {
    error "eco_pins: $name moved along its edge: $old -> [dict get $after $name]"
  }
  if {$layer ne $new_layer} {
    incr changed
  }
}
puts "eco_pins: [dict size $after] ports, $changed changed layer"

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
