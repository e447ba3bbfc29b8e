include = "signoff/seamark_tl.limits.toml"
design = "design.json"
# About 133,000 cells and 19 macros: every tool's time-out four times its default
patience = 4

[files]
synth = "build/flow/results/asap7/seamark_tl/base/1_2_yosys.v"
odb = "build/flow/results/asap7/seamark_tl/base/6_final.odb"
gds = "build/flow/results/asap7/seamark_tl/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The raw link and fabric clocks keep running the clock controllers' own
# flops in shift, so they are held to their functional limits there too.
[[timing.clock]]
name = ["clk_lnk"]
modes = ["shift"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_fab"]
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# In shift every port is timed against clk_scan at the tester's budget,
# and in capture the ring ports keep their functional budget on clk_scan.
[[timing.port]]
name = ["tgt_*", "ini_*", "lnk_*", "ring_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_*"]
modes = ["capture"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_lnk_n", "rst_fab_n", "rst_ring_n"]
reason = "each reset is asserted asynchronously and released through a tl_reset_sync in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["test_occ_go"]
reason = "outside pin, two flops on the raw clock in each clock controller"

[[crossing]]
scheme = "static"
from = ["test_occ_sel"]
reason = "changes only while the clocks that it selects are stopped"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "capture"]
reason = "scan_en holds every scan mux on its functional input outside shift"

[[crossing]]
scheme = "synchroniser"
from = ["*.wgray", "*.rgray"]
reason = "Gray pointers of the header, completion and write-ack FIFOs"

[[crossing]]
scheme = "qualified"
from = ["*.storage*"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req"]
reason = "credit limit request, four-phase handshake to the link domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
reason = "credit limits, held stable while the request is high"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_ack", "cfg_need", "limits_valid", "epoch"]
reason = "link domain flags and the tag epoch, taken by the ring only after two equal samples"

[[crossing]]
scheme = "synchroniser"
from = ["err_tgt_gray", "err_rsp_gray", "err_stale_gray", "err_proto_gray", "err_mem_gray"]
reason = "Gray-coded error counts"

[[crossing]]
scheme = "synchroniser"
from = ["oq_rptr_gray0", "oq_rptr_gray1", "oq_rptr_gray2", "iq_rptr_gray0", "iq_rptr_gray1"]
reason = "Gray-coded read pointers of the queue regions"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into sixteen chains after global placement; scan_out is tied low in the RTL"

# POWER
# Bump feed points, from flow/bump_sources.tcl on the floorplan database
# (the grid does not change after it). Rerun it whenever the outline or the
# top straps change, and replace the two lists below.
[power]
# Written by flow/bump_sources.tcl from 2_floorplan.odb (302.40 x 231.12 um).
sources.VDD = [
  ["M9", 10.360, 3.360],
  ["M9", 10.360, 5.360],
  ["M9", 10.360, 7.360],
  ["M9", 10.360, 9.360],
  ["M9", 10.360, 11.360],
  ["M9", 10.360, 13.360],
  ["M9", 10.360, 15.360],
  ["M9", 10.360, 17.360],
  ["M9", 10.360, 53.360],
  ["M9", 10.360, 55.360],
  ["M9", 10.360, 57.360],
  ["M9", 10.360, 59.360],
  ["M9", 10.360, 61.360],
  ["M9", 10.360, 63.360],
  ["M9", 10.360, 65.360],
  ["M9", 10.360, 67.360],
  ["M9", 10.360, 103.360],
  ["M9", 10.360, 105.360],
  ["M9", 10.360, 107.360],
  ["M9", 10.360, 109.360],
  ["M9", 10.360, 111.360],
  ["M9", 10.360, 113.360],
  ["M9", 10.360, 115.360],
  ["M9", 10.360, 117.360],
  ["M9", 10.360, 153.360],
  ["M9", 10.360, 155.360],
  ["M9", 10.360, 157.360],
  ["M9", 10.360, 159.360],
  ["M9", 10.360, 161.360],
  ["M9", 10.360, 163.360],
  ["M9", 10.360, 165.360],
  ["M9", 10.360, 167.360],
  ["M9", 10.360, 203.360],
  ["M9", 10.360, 205.360],
  ["M9", 10.360, 207.360],
  ["M9", 10.360, 209.360],
  ["M9", 10.360, 211.360],
  ["M9", 10.360, 213.360],
  ["M9", 10.360, 215.360],
  ["M9", 10.360, 217.360],
  ["M9", 60.360, 3.360],
  ["M9", 60.360, 5.360],
  ["M9", 60.360, 7.360],
  ["M9", 60.360, 9.360],
  ["M9", 60.360, 11.360],
  ["M9", 60.360, 13.360],
  ["M9", 60.360, 15.360],
  ["M9", 60.360, 17.360],
  ["M9", 60.360, 53.360],
  ["M9", 60.360, 55.360],
  ["M9", 60.360, 57.360],
  ["M9", 60.360, 59.360],
  ["M9", 60.360, 61.360],
  ["M9", 60.360, 63.360],
  ["M9", 60.360, 65.360],
  ["M9", 60.360, 67.360],
  ["M9", 60.360, 103.360],
  ["M9", 60.360, 105.360],
  ["M9", 60.360, 107.360],
  ["M9", 60.360, 109.360],
  ["M9", 60.360, 111.360],
  ["M9", 60.360, 113.360],
  ["M9", 60.360, 115.360],
  ["M9", 60.360, 117.360],
  ["M9", 60.360, 153.360],
  ["M9", 60.360, 155.360],
  ["M9", 60.360, 157.360],
  ["M9", 60.360, 159.360],
  ["M9", 60.360, 161.360],
  ["M9", 60.360, 163.360],
  ["M9", 60.360, 165.360],
  ["M9", 60.360, 167.360],
  ["M9", 60.360, 203.360],
  ["M9", 60.360, 205.360],
  ["M9", 60.360, 207.360],
  ["M9", 60.360, 209.360],
  ["M9", 60.360, 211.360],
  ["M9", 60.360, 213.360],
  ["M9", 60.360, 215.360],
  ["M9", 60.360, 217.360],
  ["M9", 110.360, 3.360],
  ["M9", 110.360, 5.360],
  ["M9", 110.360, 7.360],
  ["M9", 110.360, 9.360],
  ["M9", 110.360, 11.360],
  ["M9", 110.360, 13.360],
  ["M9", 110.360, 15.360],
  ["M9", 110.360, 17.360],
  ["M9", 110.360, 53.360],
  ["M9", 110.360, 55.360],
  ["M9", 110.360, 57.360],
  ["M9", 110.360, 59.360],
  ["M9", 110.360, 61.360],
  ["M9", 110.360, 63.360],
  ["M9", 110.360, 65.360],
  ["M9", 110.360, 67.360],
  ["M9", 110.360, 103.360],
  ["M9", 110.360, 105.360],
  ["M9", 110.360, 107.360],
  ["M9", 110.360, 109.360],
  ["M9", 110.360, 111.360],
  ["M9", 110.360, 113.360],
  ["M9", 110.360, 115.360],
  ["M9", 110.360, 117.360],
  ["M9", 110.360, 153.360],
  ["M9", 110.360, 155.360],
  ["M9", 110.360, 157.360],
  ["M9", 110.360, 159.360],
  ["M9", 110.360, 161.360],
  ["M9", 110.360, 163.360],
  ["M9", 110.360, 165.360],
  ["M9", 110.360, 167.360],
  ["M9", 110.360, 203.360],
  ["M9", 110.360, 205.360],
  ["M9", 110.360, 207.360],
  ["M9", 110.360, 209.360],
  ["M9", 110.360, 211.360],
  ["M9", 110.360, 213.360],
  ["M9", 110.360, 215.360],
  ["M9", 110.360, 217.360],
  ["M9", 160.360, 117.360],
  ["M9", 160.360, 153.360],
  ["M9", 160.360, 155.360],
  ["M9", 160.360, 157.360],
  ["M9", 160.360, 159.360],
  ["M9", 160.360, 161.360],
  ["M9", 160.360, 163.360],
  ["M9", 160.360, 165.360],
  ["M9", 160.360, 167.360],
  ["M9", 160.360, 203.360],
  ["M9", 160.360, 205.360],
  ["M9", 160.360, 207.360],
  ["M9", 160.360, 209.360],
  ["M9", 160.360, 211.360],
  ["M9", 160.360, 213.360],
  ["M9", 160.360, 215.360],
  ["M9", 160.360, 217.360],
  ["M9", 210.360, 117.360],
  ["M9", 210.360, 153.360],
  ["M9", 210.360, 155.360],
  ["M9", 210.360, 157.360],
  ["M9", 210.360, 159.360],
  ["M9", 210.360, 161.360],
  ["M9", 210.360, 163.360],
  ["M9", 210.360, 165.360],
  ["M9", 210.360, 167.360],
  ["M9", 210.360, 203.360],
  ["M9", 210.360, 205.360],
  ["M9", 210.360, 207.360],
  ["M9", 210.360, 209.360],
  ["M9", 210.360, 211.360],
  ["M9", 210.360, 213.360],
  ["M9", 210.360, 215.360],
  ["M9", 210.360, 217.360],
  ["M9", 260.360, 117.360],
  ["M9", 260.360, 153.360],
  ["M9", 260.360, 155.360],
  ["M9", 260.360, 157.360],
  ["M9", 260.360, 159.360],
  ["M9", 260.360, 161.360],
  ["M9", 260.360, 163.360],
  ["M9", 260.360, 165.360],
  ["M9", 260.360, 167.360],
  ["M9", 260.360, 203.360],
  ["M9", 260.360, 205.360],
  ["M9", 260.360, 207.360],
  ["M9", 260.360, 209.360],
  ["M9", 260.360, 211.360],
  ["M9", 260.360, 213.360],
  ["M9", 260.360, 215.360],
  ["M9", 260.360, 217.360],
]
sources.VSS = [
  ["M9", 32.160, 28.360],
  ["M9", 32.160, 30.360],
  ["M9", 32.160, 32.360],
  ["M9", 32.160, 34.360],
  ["M9", 32.160, 36.360],
  ["M9", 32.160, 38.360],
  ["M9", 32.160, 40.360],
  ["M9", 32.160, 42.360],
  ["M9", 32.160, 78.360],
  ["M9", 32.160, 80.360],
  ["M9", 32.160, 82.360],
  ["M9", 32.160, 84.360],
  ["M9", 32.160, 86.360],
  ["M9", 32.160, 88.360],
  ["M9", 32.160, 90.360],
  ["M9", 32.160, 92.360],
  ["M9", 32.160, 128.360],
  ["M9", 32.160, 130.360],
  ["M9", 32.160, 132.360],
  ["M9", 32.160, 134.360],
  ["M9", 32.160, 136.360],
  ["M9", 32.160, 138.360],
  ["M9", 32.160, 140.360],
  ["M9", 32.160, 142.360],
  ["M9", 32.160, 178.360],
  ["M9", 32.160, 180.360],
  ["M9", 32.160, 182.360],
  ["M9", 32.160, 184.360],
  ["M9", 32.160, 186.360],
  ["M9", 32.160, 188.360],
  ["M9", 32.160, 190.360],
  ["M9", 32.160, 192.360],
  ["M9", 82.160, 28.360],
  ["M9", 82.160, 30.360],
  ["M9", 82.160, 32.360],
  ["M9", 82.160, 34.360],
  ["M9", 82.160, 36.360],
  ["M9", 82.160, 38.360],
  ["M9", 82.160, 40.360],
  ["M9", 82.160, 42.360],
  ["M9", 82.160, 78.360],
  ["M9", 82.160, 80.360],
  ["M9", 82.160, 82.360],
  ["M9", 82.160, 84.360],
  ["M9", 82.160, 86.360],
  ["M9", 82.160, 88.360],
  ["M9", 82.160, 90.360],
  ["M9", 82.160, 92.360],
  ["M9", 82.160, 128.360],
  ["M9", 82.160, 130.360],
  ["M9", 82.160, 132.360],
  ["M9", 82.160, 134.360],
  ["M9", 82.160, 136.360],
  ["M9", 82.160, 138.360],
  ["M9", 82.160, 140.360],
  ["M9", 82.160, 142.360],
  ["M9", 82.160, 178.360],
  ["M9", 82.160, 180.360],
  ["M9", 82.160, 182.360],
  ["M9", 82.160, 184.360],
  ["M9", 82.160, 186.360],
  ["M9", 82.160, 188.360],
  ["M9", 82.160, 190.360],
  ["M9", 82.160, 192.360],
  ["M9", 132.160, 28.360],
  ["M9", 132.160, 30.360],
  ["M9", 132.160, 32.360],
  ["M9", 132.160, 34.360],
  ["M9", 132.160, 36.360],
  ["M9", 132.160, 38.360],
  ["M9", 132.160, 40.360],
  ["M9", 132.160, 42.360],
  ["M9", 132.160, 78.360],
  ["M9", 132.160, 80.360],
  ["M9", 132.160, 82.360],
  ["M9", 132.160, 84.360],
  ["M9", 132.160, 86.360],
  ["M9", 132.160, 88.360],
  ["M9", 132.160, 90.360],
  ["M9", 132.160, 92.360],
  ["M9", 132.160, 128.360],
  ["M9", 132.160, 130.360],
  ["M9", 132.160, 132.360],
  ["M9", 132.160, 134.360],
  ["M9", 132.160, 136.360],
  ["M9", 132.160, 138.360],
  ["M9", 132.160, 140.360],
  ["M9", 132.160, 142.360],
  ["M9", 132.160, 178.360],
  ["M9", 132.160, 180.360],
  ["M9", 132.160, 182.360],
  ["M9", 132.160, 184.360],
  ["M9", 132.160, 186.360],
  ["M9", 132.160, 188.360],
  ["M9", 132.160, 190.360],
  ["M9", 132.160, 192.360],
  ["M9", 182.160, 128.360],
  ["M9", 182.160, 130.360],
  ["M9", 182.160, 132.360],
  ["M9", 182.160, 134.360],
  ["M9", 182.160, 136.360],
  ["M9", 182.160, 138.360],
  ["M9", 182.160, 140.360],
  ["M9", 182.160, 142.360],
  ["M9", 182.160, 178.360],
  ["M9", 182.160, 180.360],
  ["M9", 182.160, 182.360],
  ["M9", 182.160, 184.360],
  ["M9", 182.160, 186.360],
  ["M9", 182.160, 188.360],
  ["M9", 182.160, 190.360],
  ["M9", 182.160, 192.360],
  ["M9", 232.160, 128.360],
  ["M9", 232.160, 130.360],
  ["M9", 232.160, 132.360],
  ["M9", 232.160, 134.360],
  ["M9", 232.160, 136.360],
  ["M9", 232.160, 138.360],
  ["M9", 232.160, 140.360],
  ["M9", 232.160, 142.360],
  ["M9", 232.160, 178.360],
  ["M9", 232.160, 180.360],
  ["M9", 232.160, 182.360],
  ["M9", 232.160, 184.360],
  ["M9", 232.160, 186.360],
  ["M9", 232.160, 188.360],
  ["M9", 232.160, 190.360],
  ["M9", 232.160, 192.360],
  ["M9", 282.160, 128.360],
  ["M9", 282.160, 130.360],
  ["M9", 282.160, 132.360],
  ["M9", 282.160, 134.360],
  ["M9", 282.160, 136.360],
  ["M9", 282.160, 138.360],
  ["M9", 282.160, 140.360],
  ["M9", 282.160, 142.360],
  ["M9", 282.160, 178.360],
  ["M9", 282.160, 180.360],
  ["M9", 282.160, 182.360],
  ["M9", 282.160, 184.360],
  ["M9", 282.160, 186.360],
  ["M9", 282.160, 188.360],
  ["M9", 282.160, 190.360],
  ["M9", 282.160, 192.360],
]
