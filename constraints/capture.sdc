# ORFS reads a copy of this file from its results folder. The shared
# pieces are then found beside the original, which SDC_FILE names.
set sdc_dir [file dirname [info script]]
if {![file exists [file join $sdc_dir environment.sdc]] && [info exists ::env(SDC_FILE)]} {
  set sdc_dir [file dirname $::env(SDC_FILE)]
}

# MODE
# At-speed capture: each controller passes its gated pulses and the ring
# flops run on clk_scan through the ring clock mux.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
create_clock -name clk_lnk -period 888.889 [get_ports clk_lnk]
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 25 [get_clocks clk_lnk]
set_clock_uncertainty -setup 30 [get_clocks {clk_fab clk_scan}]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join $sdc_dir environment.sdc]

# LINK AND AXI4 PORTS
source [file join $sdc_dir ports_link.sdc]
source [file join $sdc_dir ports_fabric.sdc]

# RING PORTS
# The ring flops run on clk_scan here and keep their functional budget.
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set ring_clock [at_mean_arrival clk_scan]

set_input_delay {*}$ring_clock -max 1600 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 1600 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

source [file join $sdc_dir ports_scan.sdc]

source [file join $sdc_dir async_inputs.sdc]

# CROSSINGS
# Only one controller pulses in a capture window, so nothing launched on
# clk_lnk is captured on clk_fab in the same window, or the reverse. These
# paths keep the functional bound and get no synchronous check.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_lnk] -to [get_clocks clk_fab]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_fab] -to [get_clocks clk_lnk]
set_false_path -hold -from [get_clocks clk_lnk] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_lnk]

# The ring domain runs on clk_scan here, so its crossings start or end on
# that clock. They keep the same bound as in functional mode.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_lnk] -to [get_clocks clk_scan]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_scan] -to [get_clocks clk_lnk]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_fab] -to [get_clocks clk_scan]
set_false_path -hold -from [get_clocks clk_lnk] -to [get_clocks clk_scan]
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_lnk]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_scan]
