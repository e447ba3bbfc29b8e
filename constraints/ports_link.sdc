# LINK LAYER PORTS
set link_inputs [get_ports -filter "direction == input" lnk_*]
set link_outputs [get_ports -filter "direction == output" lnk_*]
set link_clock [at_mean_arrival clk_lnk]

set_input_delay {*}$link_clock -max 350 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 350 $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs
