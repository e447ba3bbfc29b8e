# AXI4 TARGET AND INITIATOR PORTS
set axi_inputs [get_ports -filter "direction == input" {tgt_* ini_*}]
set axi_outputs [get_ports -filter "direction == output" {tgt_* ini_*}]
set fabric_clock [at_mean_arrival clk_fab]

set_input_delay {*}$fabric_clock -max 500 $axi_inputs
set_input_delay {*}$fabric_clock -min 0 $axi_inputs
set_output_delay {*}$fabric_clock -max 500 $axi_outputs
set_output_delay {*}$fabric_clock -min 0 $axi_outputs
