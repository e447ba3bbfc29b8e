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
from = ["*.wgray", "*.rgray", "u_ack_fifo.rbin[4]", "u_ack_fifo.wbin[4]", "u_cpl_fifo.rbin[4]", "u_cpl_fifo.wbin[4]", "u_iq_hdr1.rbin[5]"]
reason = "Gray pointers of the header, completion and write-ack FIFOs; a Gray pointer's top bit equals the binary pointer's, and synthesis keeps one register for both"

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
from = ["u_link.u_packetizer.oq_rptr_gray*", "u_fabric.u_fab_remote.u_inq_read.u_tc0.gray", "u_fabric.u_fab_remote.u_inq_read.u_tc2.gray", "u_fabric.u_fab_remote.u_inq_read.u_tc0.g_sequential.rptr[5]", "u_fabric.u_fab_remote.u_inq_read.u_tc2.g_addressed.free_ptr[5]"]
reason = "Gray-coded read pointers of the queue regions; the top bit is the binary pointer's, one register for both"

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
