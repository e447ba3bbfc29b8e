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
scheme = "other"
from = ["rst_lnk_n", "rst_fab_n"]
to = ["u_occ_lnk.*", "u_occ_fab.*"]
reason = "each clock controller's own flops take the raw reset, asserted and released asynchronously; on the first edge after release every flop but the synchroniser's first stage (go_meta) loads its reset value again, since go_sync loads go_meta (held low), open_first loads start (needs go_sync) and open_second loads open_first"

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
scheme = "synchroniser"
from = ["*.wgray", "*.rgray"]
reason = "Gray pointers of the header, completion and write-ack FIFOs; a Gray pointer's top bit equals the binary pointer's, and the RTL keeps it once, in the Gray register"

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
from = ["u_link.u_credit.cfg_ack", "u_link.u_credit.cfg_need", "u_link.u_credit.limits_valid", "u_link.u_epoch.epoch"]
reason = "link domain flags and the tag epoch, taken by the ring only after two equal samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_axi_target.err_gray", "*.count_gray"]
reason = "Gray-coded error counts"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_packetizer.oq_rptr_gray*", "u_fabric.u_fab_remote.u_inq_read.u_tc0.gray", "u_fabric.u_fab_remote.u_inq_read.u_tc2.gray"]
reason = "Gray-coded read pointers of the queue regions; the top bit is the binary pointer's, kept once, in the Gray register"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ini_araddr[0]", "ini_araddr[1]", "ini_araddr[2]", "ini_araddr[3]", "ini_araddr[4]", "ini_awaddr[0]", "ini_awaddr[1]", "ini_awaddr[2]", "ini_awaddr[3]", "ini_awaddr[4]", "ini_arlen[1]", "ini_arlen[2]", "ini_arlen[3]", "ini_arlen[4]", "ini_arlen[5]", "ini_arlen[6]", "ini_arlen[7]", "ini_awlen[2]", "ini_awlen[3]", "ini_awlen[4]", "ini_awlen[5]", "ini_awlen[6]", "ini_awlen[7]", "ini_arsize", "ini_awsize", "ini_arburst", "ini_awburst", "ini_arid[0]", "ini_arid[1]", "ini_arid[2]", "ini_arid[3]", "ini_arid[4]", "tgt_rresp[0]"]
reason = "the initiator reads and writes whole 32-byte lines as INCR bursts of 32-byte beats: the low five address bits, the upper length bits, size and burst type are fixed; read IDs are 0 (plain) or 32 (atomic); the target answers reads with OKAY or SLVERR only, so the low bit of tgt_rresp is 0"

[[allow]]
what = "unread_input"
names = ["ini_rid[0]", "ini_rid[1]", "ini_rid[2]", "ini_rid[3]", "ini_rid[4]", "ini_bid[4]"]
reason = "with read IDs 0 and 32 only, ini_rid[5] tells atomic from plain reads and AXI keeps each ID's responses in order; write IDs carry the atomic flag in bit 5 and the slot or atomic index in bits 3:0, and bit 4 is the inverse of bit 5"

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
  ["M9", 10.160, 3.160],
  ["M9", 10.160, 5.160],
  ["M9", 10.160, 7.160],
  ["M9", 10.160, 9.160],
  ["M9", 10.160, 11.160],
  ["M9", 10.160, 13.160],
  ["M9", 10.160, 15.160],
  ["M9", 10.160, 17.160],
  ["M9", 10.160, 53.160],
  ["M9", 10.160, 55.160],
  ["M9", 10.160, 57.160],
  ["M9", 10.160, 59.160],
  ["M9", 10.160, 61.160],
  ["M9", 10.160, 63.160],
  ["M9", 10.160, 65.160],
  ["M9", 10.160, 67.160],
  ["M9", 10.160, 103.160],
  ["M9", 10.160, 105.160],
  ["M9", 10.160, 107.160],
  ["M9", 10.160, 109.160],
  ["M9", 10.160, 111.160],
  ["M9", 10.160, 113.160],
  ["M9", 10.160, 115.160],
  ["M9", 10.160, 117.160],
  ["M9", 10.160, 153.160],
  ["M9", 10.160, 155.160],
  ["M9", 10.160, 157.160],
  ["M9", 10.160, 159.160],
  ["M9", 10.160, 161.160],
  ["M9", 10.160, 163.160],
  ["M9", 10.160, 165.160],
  ["M9", 10.160, 167.160],
  ["M9", 10.160, 203.160],
  ["M9", 10.160, 205.160],
  ["M9", 10.160, 207.160],
  ["M9", 10.160, 209.160],
  ["M9", 10.160, 211.160],
  ["M9", 10.160, 213.160],
  ["M9", 10.160, 215.160],
  ["M9", 10.160, 217.160],
  ["M9", 60.160, 3.160],
  ["M9", 60.160, 5.160],
  ["M9", 60.160, 7.160],
  ["M9", 60.160, 9.160],
  ["M9", 60.160, 11.160],
  ["M9", 60.160, 13.160],
  ["M9", 60.160, 15.160],
  ["M9", 60.160, 17.160],
  ["M9", 60.160, 53.160],
  ["M9", 60.160, 55.160],
  ["M9", 60.160, 57.160],
  ["M9", 60.160, 59.160],
  ["M9", 60.160, 61.160],
  ["M9", 60.160, 63.160],
  ["M9", 60.160, 65.160],
  ["M9", 60.160, 67.160],
  ["M9", 60.160, 103.160],
  ["M9", 60.160, 105.160],
  ["M9", 60.160, 107.160],
  ["M9", 60.160, 109.160],
  ["M9", 60.160, 111.160],
  ["M9", 60.160, 113.160],
  ["M9", 60.160, 115.160],
  ["M9", 60.160, 117.160],
  ["M9", 60.160, 153.160],
  ["M9", 60.160, 155.160],
  ["M9", 60.160, 157.160],
  ["M9", 60.160, 159.160],
  ["M9", 60.160, 161.160],
  ["M9", 60.160, 163.160],
  ["M9", 60.160, 165.160],
  ["M9", 60.160, 167.160],
  ["M9", 60.160, 203.160],
  ["M9", 60.160, 205.160],
  ["M9", 60.160, 207.160],
  ["M9", 60.160, 209.160],
  ["M9", 60.160, 211.160],
  ["M9", 60.160, 213.160],
  ["M9", 60.160, 215.160],
  ["M9", 60.160, 217.160],
  ["M9", 110.160, 3.160],
  ["M9", 110.160, 5.160],
  ["M9", 110.160, 7.160],
  ["M9", 110.160, 9.160],
  ["M9", 110.160, 11.160],
  ["M9", 110.160, 13.160],
  ["M9", 110.160, 15.160],
  ["M9", 110.160, 17.160],
  ["M9", 110.160, 53.160],
  ["M9", 110.160, 55.160],
  ["M9", 110.160, 57.160],
  ["M9", 110.160, 59.160],
  ["M9", 110.160, 61.160],
  ["M9", 110.160, 63.160],
  ["M9", 110.160, 65.160],
  ["M9", 110.160, 67.160],
  ["M9", 110.160, 103.160],
  ["M9", 110.160, 105.160],
  ["M9", 110.160, 107.160],
  ["M9", 110.160, 109.160],
  ["M9", 110.160, 111.160],
  ["M9", 110.160, 113.160],
  ["M9", 110.160, 115.160],
  ["M9", 110.160, 117.160],
  ["M9", 110.160, 153.160],
  ["M9", 110.160, 155.160],
  ["M9", 110.160, 157.160],
  ["M9", 110.160, 159.160],
  ["M9", 110.160, 161.160],
  ["M9", 110.160, 163.160],
  ["M9", 110.160, 165.160],
  ["M9", 110.160, 167.160],
  ["M9", 110.160, 203.160],
  ["M9", 110.160, 205.160],
  ["M9", 110.160, 207.160],
  ["M9", 110.160, 209.160],
  ["M9", 110.160, 211.160],
  ["M9", 110.160, 213.160],
  ["M9", 110.160, 215.160],
  ["M9", 110.160, 217.160],
  ["M9", 160.160, 117.160],
  ["M9", 160.160, 153.160],
  ["M9", 160.160, 155.160],
  ["M9", 160.160, 157.160],
  ["M9", 160.160, 159.160],
  ["M9", 160.160, 161.160],
  ["M9", 160.160, 163.160],
  ["M9", 160.160, 165.160],
  ["M9", 160.160, 167.160],
  ["M9", 160.160, 203.160],
  ["M9", 160.160, 205.160],
  ["M9", 160.160, 207.160],
  ["M9", 160.160, 209.160],
  ["M9", 160.160, 211.160],
  ["M9", 160.160, 213.160],
  ["M9", 160.160, 215.160],
  ["M9", 160.160, 217.160],
  ["M9", 210.160, 117.160],
  ["M9", 210.160, 153.160],
  ["M9", 210.160, 155.160],
  ["M9", 210.160, 157.160],
  ["M9", 210.160, 159.160],
  ["M9", 210.160, 161.160],
  ["M9", 210.160, 163.160],
  ["M9", 210.160, 165.160],
  ["M9", 210.160, 167.160],
  ["M9", 210.160, 203.160],
  ["M9", 210.160, 205.160],
  ["M9", 210.160, 207.160],
  ["M9", 210.160, 209.160],
  ["M9", 210.160, 211.160],
  ["M9", 210.160, 213.160],
  ["M9", 210.160, 215.160],
  ["M9", 210.160, 217.160],
  ["M9", 260.160, 117.160],
  ["M9", 260.160, 153.160],
  ["M9", 260.160, 155.160],
  ["M9", 260.160, 157.160],
  ["M9", 260.160, 159.160],
  ["M9", 260.160, 161.160],
  ["M9", 260.160, 163.160],
  ["M9", 260.160, 165.160],
  ["M9", 260.160, 167.160],
  ["M9", 260.160, 203.160],
  ["M9", 260.160, 205.160],
  ["M9", 260.160, 207.160],
  ["M9", 260.160, 209.160],
  ["M9", 260.160, 211.160],
  ["M9", 260.160, 213.160],
  ["M9", 260.160, 215.160],
  ["M9", 260.160, 217.160],
]
sources.VSS = [
  ["M9", 27.160, 28.160],
  ["M9", 27.160, 30.160],
  ["M9", 27.160, 32.160],
  ["M9", 27.160, 34.160],
  ["M9", 27.160, 36.160],
  ["M9", 27.160, 38.160],
  ["M9", 27.160, 40.160],
  ["M9", 27.160, 42.160],
  ["M9", 27.160, 78.160],
  ["M9", 27.160, 80.160],
  ["M9", 27.160, 82.160],
  ["M9", 27.160, 84.160],
  ["M9", 27.160, 86.160],
  ["M9", 27.160, 88.160],
  ["M9", 27.160, 90.160],
  ["M9", 27.160, 92.160],
  ["M9", 27.160, 128.160],
  ["M9", 27.160, 130.160],
  ["M9", 27.160, 132.160],
  ["M9", 27.160, 134.160],
  ["M9", 27.160, 136.160],
  ["M9", 27.160, 138.160],
  ["M9", 27.160, 140.160],
  ["M9", 27.160, 142.160],
  ["M9", 27.160, 178.160],
  ["M9", 27.160, 180.160],
  ["M9", 27.160, 182.160],
  ["M9", 27.160, 184.160],
  ["M9", 27.160, 186.160],
  ["M9", 27.160, 188.160],
  ["M9", 27.160, 190.160],
  ["M9", 27.160, 192.160],
  ["M9", 37.160, 28.160],
  ["M9", 37.160, 30.160],
  ["M9", 37.160, 32.160],
  ["M9", 37.160, 34.160],
  ["M9", 37.160, 36.160],
  ["M9", 37.160, 38.160],
  ["M9", 37.160, 40.160],
  ["M9", 37.160, 42.160],
  ["M9", 37.160, 78.160],
  ["M9", 37.160, 80.160],
  ["M9", 37.160, 82.160],
  ["M9", 37.160, 84.160],
  ["M9", 37.160, 86.160],
  ["M9", 37.160, 88.160],
  ["M9", 37.160, 90.160],
  ["M9", 37.160, 92.160],
  ["M9", 37.160, 128.160],
  ["M9", 37.160, 130.160],
  ["M9", 37.160, 132.160],
  ["M9", 37.160, 134.160],
  ["M9", 37.160, 136.160],
  ["M9", 37.160, 138.160],
  ["M9", 37.160, 140.160],
  ["M9", 37.160, 142.160],
  ["M9", 37.160, 178.160],
  ["M9", 37.160, 180.160],
  ["M9", 37.160, 182.160],
  ["M9", 37.160, 184.160],
  ["M9", 37.160, 186.160],
  ["M9", 37.160, 188.160],
  ["M9", 37.160, 190.160],
  ["M9", 37.160, 192.160],
  ["M9", 77.160, 28.160],
  ["M9", 77.160, 30.160],
  ["M9", 77.160, 32.160],
  ["M9", 77.160, 34.160],
  ["M9", 77.160, 36.160],
  ["M9", 77.160, 38.160],
  ["M9", 77.160, 40.160],
  ["M9", 77.160, 42.160],
  ["M9", 77.160, 78.160],
  ["M9", 77.160, 80.160],
  ["M9", 77.160, 82.160],
  ["M9", 77.160, 84.160],
  ["M9", 77.160, 86.160],
  ["M9", 77.160, 88.160],
  ["M9", 77.160, 90.160],
  ["M9", 77.160, 92.160],
  ["M9", 77.160, 128.160],
  ["M9", 77.160, 130.160],
  ["M9", 77.160, 132.160],
  ["M9", 77.160, 134.160],
  ["M9", 77.160, 136.160],
  ["M9", 77.160, 138.160],
  ["M9", 77.160, 140.160],
  ["M9", 77.160, 142.160],
  ["M9", 77.160, 178.160],
  ["M9", 77.160, 180.160],
  ["M9", 77.160, 182.160],
  ["M9", 77.160, 184.160],
  ["M9", 77.160, 186.160],
  ["M9", 77.160, 188.160],
  ["M9", 77.160, 190.160],
  ["M9", 77.160, 192.160],
  ["M9", 87.160, 28.160],
  ["M9", 87.160, 30.160],
  ["M9", 87.160, 32.160],
  ["M9", 87.160, 34.160],
  ["M9", 87.160, 36.160],
  ["M9", 87.160, 38.160],
  ["M9", 87.160, 40.160],
  ["M9", 87.160, 42.160],
  ["M9", 87.160, 78.160],
  ["M9", 87.160, 80.160],
  ["M9", 87.160, 82.160],
  ["M9", 87.160, 84.160],
  ["M9", 87.160, 86.160],
  ["M9", 87.160, 88.160],
  ["M9", 87.160, 90.160],
  ["M9", 87.160, 92.160],
  ["M9", 87.160, 128.160],
  ["M9", 87.160, 130.160],
  ["M9", 87.160, 132.160],
  ["M9", 87.160, 134.160],
  ["M9", 87.160, 136.160],
  ["M9", 87.160, 138.160],
  ["M9", 87.160, 140.160],
  ["M9", 87.160, 142.160],
  ["M9", 87.160, 178.160],
  ["M9", 87.160, 180.160],
  ["M9", 87.160, 182.160],
  ["M9", 87.160, 184.160],
  ["M9", 87.160, 186.160],
  ["M9", 87.160, 188.160],
  ["M9", 87.160, 190.160],
  ["M9", 87.160, 192.160],
  ["M9", 127.160, 28.160],
  ["M9", 127.160, 30.160],
  ["M9", 127.160, 32.160],
  ["M9", 127.160, 34.160],
  ["M9", 127.160, 36.160],
  ["M9", 127.160, 38.160],
  ["M9", 127.160, 40.160],
  ["M9", 127.160, 42.160],
  ["M9", 127.160, 78.160],
  ["M9", 127.160, 80.160],
  ["M9", 127.160, 82.160],
  ["M9", 127.160, 84.160],
  ["M9", 127.160, 86.160],
  ["M9", 127.160, 88.160],
  ["M9", 127.160, 90.160],
  ["M9", 127.160, 92.160],
  ["M9", 127.160, 128.160],
  ["M9", 127.160, 130.160],
  ["M9", 127.160, 132.160],
  ["M9", 127.160, 134.160],
  ["M9", 127.160, 136.160],
  ["M9", 127.160, 138.160],
  ["M9", 127.160, 140.160],
  ["M9", 127.160, 142.160],
  ["M9", 127.160, 178.160],
  ["M9", 127.160, 180.160],
  ["M9", 127.160, 182.160],
  ["M9", 127.160, 184.160],
  ["M9", 127.160, 186.160],
  ["M9", 127.160, 188.160],
  ["M9", 127.160, 190.160],
  ["M9", 127.160, 192.160],
  ["M9", 137.160, 28.160],
  ["M9", 137.160, 30.160],
  ["M9", 137.160, 32.160],
  ["M9", 137.160, 34.160],
  ["M9", 137.160, 36.160],
  ["M9", 137.160, 38.160],
  ["M9", 137.160, 40.160],
  ["M9", 137.160, 42.160],
  ["M9", 137.160, 78.160],
  ["M9", 137.160, 80.160],
  ["M9", 137.160, 82.160],
  ["M9", 137.160, 84.160],
  ["M9", 137.160, 86.160],
  ["M9", 137.160, 88.160],
  ["M9", 137.160, 90.160],
  ["M9", 137.160, 92.160],
  ["M9", 137.160, 128.160],
  ["M9", 137.160, 130.160],
  ["M9", 137.160, 132.160],
  ["M9", 137.160, 134.160],
  ["M9", 137.160, 136.160],
  ["M9", 137.160, 138.160],
  ["M9", 137.160, 140.160],
  ["M9", 137.160, 142.160],
  ["M9", 137.160, 178.160],
  ["M9", 137.160, 180.160],
  ["M9", 137.160, 182.160],
  ["M9", 137.160, 184.160],
  ["M9", 137.160, 186.160],
  ["M9", 137.160, 188.160],
  ["M9", 137.160, 190.160],
  ["M9", 137.160, 192.160],
  ["M9", 177.160, 128.160],
  ["M9", 177.160, 130.160],
  ["M9", 177.160, 132.160],
  ["M9", 177.160, 134.160],
  ["M9", 177.160, 136.160],
  ["M9", 177.160, 138.160],
  ["M9", 177.160, 140.160],
  ["M9", 177.160, 142.160],
  ["M9", 177.160, 178.160],
  ["M9", 177.160, 180.160],
  ["M9", 177.160, 182.160],
  ["M9", 177.160, 184.160],
  ["M9", 177.160, 186.160],
  ["M9", 177.160, 188.160],
  ["M9", 177.160, 190.160],
  ["M9", 177.160, 192.160],
  ["M9", 187.160, 128.160],
  ["M9", 187.160, 130.160],
  ["M9", 187.160, 132.160],
  ["M9", 187.160, 134.160],
  ["M9", 187.160, 136.160],
  ["M9", 187.160, 138.160],
  ["M9", 187.160, 140.160],
  ["M9", 187.160, 142.160],
  ["M9", 187.160, 178.160],
  ["M9", 187.160, 180.160],
  ["M9", 187.160, 182.160],
  ["M9", 187.160, 184.160],
  ["M9", 187.160, 186.160],
  ["M9", 187.160, 188.160],
  ["M9", 187.160, 190.160],
  ["M9", 187.160, 192.160],
  ["M9", 227.160, 128.160],
  ["M9", 227.160, 130.160],
  ["M9", 227.160, 132.160],
  ["M9", 227.160, 134.160],
  ["M9", 227.160, 136.160],
  ["M9", 227.160, 138.160],
  ["M9", 227.160, 140.160],
  ["M9", 227.160, 142.160],
  ["M9", 227.160, 178.160],
  ["M9", 227.160, 180.160],
  ["M9", 227.160, 182.160],
  ["M9", 227.160, 184.160],
  ["M9", 227.160, 186.160],
  ["M9", 227.160, 188.160],
  ["M9", 227.160, 190.160],
  ["M9", 227.160, 192.160],
  ["M9", 237.160, 128.160],
  ["M9", 237.160, 130.160],
  ["M9", 237.160, 132.160],
  ["M9", 237.160, 134.160],
  ["M9", 237.160, 136.160],
  ["M9", 237.160, 138.160],
  ["M9", 237.160, 140.160],
  ["M9", 237.160, 142.160],
  ["M9", 237.160, 178.160],
  ["M9", 237.160, 180.160],
  ["M9", 237.160, 182.160],
  ["M9", 237.160, 184.160],
  ["M9", 237.160, 186.160],
  ["M9", 237.160, 188.160],
  ["M9", 237.160, 190.160],
  ["M9", 237.160, 192.160],
  ["M9", 277.160, 128.160],
  ["M9", 277.160, 130.160],
  ["M9", 277.160, 132.160],
  ["M9", 277.160, 134.160],
  ["M9", 277.160, 136.160],
  ["M9", 277.160, 138.160],
  ["M9", 277.160, 140.160],
  ["M9", 277.160, 142.160],
  ["M9", 277.160, 178.160],
  ["M9", 277.160, 180.160],
  ["M9", 277.160, 182.160],
  ["M9", 277.160, 184.160],
  ["M9", 277.160, 186.160],
  ["M9", 277.160, 188.160],
  ["M9", 277.160, 190.160],
  ["M9", 277.160, 192.160],
  ["M9", 287.160, 128.160],
  ["M9", 287.160, 130.160],
  ["M9", 287.160, 132.160],
  ["M9", 287.160, 134.160],
  ["M9", 287.160, 136.160],
  ["M9", 287.160, 138.160],
  ["M9", 287.160, 140.160],
  ["M9", 287.160, 142.160],
  ["M9", 287.160, 178.160],
  ["M9", 287.160, 180.160],
  ["M9", 287.160, 182.160],
  ["M9", 287.160, 184.160],
  ["M9", 287.160, 186.160],
  ["M9", 287.160, 188.160],
  ["M9", 287.160, 190.160],
  ["M9", 287.160, 192.160],
]
