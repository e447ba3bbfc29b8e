# SCAN PORTS OUTSIDE SHIFT
# scan_en holds every scan mux on its functional input, so scan_in reaches
# no captured data and scan_out is not strobed. Both are bounded like an
# asynchronous input at the tester's budget, with no hold check.
set_max_delay -ignore_clock_latency 4000 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 4000 -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
