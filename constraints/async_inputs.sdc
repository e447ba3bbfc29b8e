# ASYNCHRONOUS INPUTS
# The resets assert asynchronously and are released through tl_reset_sync,
# test_occ_go is synchronized in each clock controller, and test_occ_sel only
# changes while the clocks it selects are stopped. They get the crossing
# bound and no hold check.
set async_inputs [get_ports {rst_lnk_n rst_fab_n rst_ring_n test_occ_go test_occ_sel}]
set_max_delay -ignore_clock_latency 888.9 -from $async_inputs
set_false_path -hold -from $async_inputs
