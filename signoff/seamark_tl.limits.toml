kind = "block"
kit = "asap7"
cells = 266000                     # ceiling: twice the corrected plan of about 133,000 cells at ATOMIC_LANES = 4

[limits]
ir_drop_pct = 3                    # static drop per rail, each SRAM taken as 1.5 mW active

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the chip's power

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.5 }

# CLOCKS
[[timing.clock]]
name = ["clk_lnk"]
modes = ["func", "capture"]
period_ns = 0.88889                # 1.125 GHz; the SDC gives 888.889 ps
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["lnk_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["tgt_*", "ini_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# GOALS
[[goal]]
figure = "bench_out_beats_per_kcycle"      # data beats, fabric ports to lnk_tx, per 1000 fabric cycles
min = 1000

[[goal]]
figure = "bench_in_beats_per_kcycle"       # data beats, lnk_rx to fabric ports, per 1000 fabric cycles
min = 1000

[[goal]]
figure = "bench_atomic_issues_per_kcycle"  # independent atomics issued per 1000 fabric cycles
min = 1000

[[goal]]
figure = "bench_read_release_max_cycles"   # last beat on lnk_rx to the read response at the fabric port
max = 12

# OUTLINE
# 1.3:1 less the lower-right quarter notch, sized at 54% starting utilization
# for the RTL frozen at its declaration (302.40 x 231.12 um bounding box).
[[goal]]
figure = "die_area_um2"
max = 69891
