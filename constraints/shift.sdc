# ORFS reads a copy of this file from its results folder. The shared
# pieces are then found beside the original, which SDC_FILE names.
set sdc_dir [file dirname [info script]]
if {![file exists [file join $sdc_dir environment.sdc]] && [info exists ::env(SDC_FILE)]} {
  set sdc_dir [file dirname $::env(SDC_FILE)]
}

# MODE
# Scan shift: both controllers and the ring clock mux pass clk_scan to every
# scanned flop, and scan_en clears the enables of the SRAM clock gates.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
# The raw link and fabric clocks still run the controllers' own flops,
# which stay off the chains.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
create_clock -name clk_lnk -period 888.889 [get_ports clk_lnk]
create_clock -name clk_fab -period 1000 [get_ports clk_fab]

set_clock_uncertainty -setup 30 [get_clocks {clk_scan clk_fab}]
set_clock_uncertainty -setup 25 [get_clocks clk_lnk]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join $sdc_dir environment.sdc]

# PORTS
# Every port is timed against clk_scan at the tester's budget. Only the
# scan ports carry data here, but the others switch with the chains.
set tester_inputs [get_ports -filter "direction == input" {scan_in* tgt_* ini_* lnk_* ring_*}]
set tester_outputs [all_outputs]
set scan_clock [at_mean_arrival clk_scan]

set_input_delay {*}$scan_clock -max 4000 $tester_inputs
set_input_delay {*}$scan_clock -min 0 $tester_inputs
set_output_delay {*}$scan_clock -max 4000 $tester_outputs
set_output_delay {*}$scan_clock -min 0 $tester_outputs

source [file join $sdc_dir async_inputs.sdc]
