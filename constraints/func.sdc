# ORFS reads a copy of this file from its results folder. The shared
# pieces are then found beside the original, which SDC_FILE names.
set sdc_dir [file dirname [info script]]
if {![file exists [file join $sdc_dir environment.sdc]] && [info exists ::env(SDC_FILE)]} {
  set sdc_dir [file dirname $::env(SDC_FILE)]
}

# MODE
# Functional mode holds both test selects low, so every clock controller
# passes its raw clock and clk_scan reaches no register.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
create_clock -name clk_lnk -period 888.889 [get_ports clk_lnk]
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]

set_clock_uncertainty -setup 25 [get_clocks clk_lnk]
set_clock_uncertainty -setup 30 [get_clocks {clk_fab clk_ring}]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join $sdc_dir environment.sdc]

# LINK AND AXI4 PORTS
source [file join $sdc_dir ports_link.sdc]
source [file join $sdc_dir ports_fabric.sdc]

# RING PORTS
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set ring_clock [at_mean_arrival clk_ring]

set_input_delay {*}$ring_clock -max 1600 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 1600 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

source [file join $sdc_dir ports_scan.sdc]

source [file join $sdc_dir async_inputs.sdc]

# CROSSINGS
# The three functional clocks are asynchronous. Every path between them
# ends at a tl_sync first stage, at a Gray-pointer FIFO's read mux or at
# handshake data held stable, so it is bounded by the link period, without
# clock latency, and has no hold check.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_lnk] -to [get_clocks clk_fab]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_fab] -to [get_clocks clk_lnk]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_lnk] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_ring] -to [get_clocks clk_lnk]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_fab] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_lnk] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_lnk]
set_false_path -hold -from [get_clocks clk_lnk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_lnk]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_ring]
