# Seamark-TL

Seamark-TL is the transaction layer of one scale-up link port of an AI
training accelerator, built as one flat hard block (`seamark_tl`) in ASAP7.
Local reads, writes and atomics enter on a 256-bit AXI4 target port, are
packed into 128-byte flits and leave towards the link layer under credit
pools for 16 peers and three traffic classes. Requests from peers leave on a
256-bit AXI4 initiator port to local memory, where an atomic unit performs
read-modify-write, and read responses return through a 128-tag reorder
buffer in request order. The link runs at 1.125 GHz, the fabric at 1.0 GHz
and the register ring at 250 MHz.

![floorplan of the routed block, run r19, cells coloured by unit](runs/r19_floorplan.png)

**Status: routed with no violation, GDS written, whole sign-off run
recorded; not signed off.** The whole `signoff run` on run r18's routed
database (recorded in `runs/signoff.csv`) passed 19 checks, among them
LVS, routing, equiv, crossings, gatesim and exceptions; DRC, sdc,
constrained and record failed only on pending rows under which nothing
failed, which are removed; slack, electrical, IR drop, clocks, rtl and
the throughput goals stay open, each in `signoff/pending` with its figure
(that run's verdict: SIGNOFF FAIL, from the four stale rows). Run r19 rebuilt the block with `make`
from the floorplan (no pin script) and routed it clean in 1 h 38 min;
with M8 and M9 straps of 1.8 um every 10 um its static drop passes
(2.18% VDD, 1.87% VSS, sign-off trial), and its setup before any repair
after routing is -14.4 ps (r18: -49.5). The new ECO stage (ring clock
feed delay for shift mode, port buffers, slew, setup and hold repair on
the routed database) made its edits on r19, but their detailed routing
stopped on a pin without access point, so no routed database holds them
yet and `make` runs without them by default (`ECO_TIMING=0`; see the
run r19 record). Hold in shift misses at the scan ports and ring outputs on every database judged so far, clock skew
misses 80 ps, the rtl check fails on register merges that it cannot pair
(cause found, not fixed), and our four-state check fails on `scan_out`
alone. All twelve testbench runs pass on the RTL, with coverage and the
mutants check in CI. The RTL is frozen at the RTL of `f445fee`. The block
is 2.8 times the planned cell count and three throughput figures fall
short.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup, `clk_lnk` (SS, 5% OCV, 25 ps), scan flops | within about 5% of 888.9 ps, then met at sign-off | +0.9 ps; -2.9 ps (-0.3%) in the CI rehearsal of `430fbc1`; same in `capture` | r13, `92abeb8` |
| Placed setup, `clk_fab` (SS, 5% OCV, 30 ps), scan flops | within about 5% of 1000 ps, then met at sign-off | -1.1 ps (-0.1%); -2.2 ps (-0.2%) in the CI rehearsal; same in `capture` | r13, `92abeb8` |
| Placed setup, `clk_ring` | met | +1651 ps | r13, `92abeb8` |
| Setup and hold after the trees, both corners (estimated wires) | met | setup -9.5 ps, hold -34.4 ps (three input ports; fixed at global route) | r17, `394471a` |
| Setup and hold at global route, both corners | met | setup -7.3 ps, hold +9.3 ps, TNS -19.5 ps; no overflow (26.0% usage); -23.0 / +24.0 ps after the pin script routed globally again | r18, `c072c9e`; pins `cd3ebdb` |
| Hold in `shift` at global route (SS) | met | r17: -318 ps at a `scan_in` port from an uneven `clk_scan` feed; in r18 the feeds are equal (shift insertion 535 and 534 ps); not yet timed by sign-off | r17, `394471a`; r18, `c072c9e` |
| Detailed routing | no violation | 0 violations after five rounds, 1,640,084 vias, 1 h 38 min at eight threads, 48.7 GB, built by `make` from the floorplan (r18: same, by hand after the pin script) | r19, `0a1d9ce` |
| Setup and hold after routing (flow's final report, extracted, both corners in one session) | met | r19 before its timing ECO: setup -14.4 ps (atomic unit result), TNS -0.28 ns, hold -2.7 ps; r18: -49.5 ps, TNS -3.47 ns, hold -3.6 ps | r19, `0a1d9ce`; r18, `233939e` |
| Setup and hold after routing (`signoff` slack) | met in every mode at every corner | whole run, r18: setup -49.5 ps (`func`, `capture`; SS; 171 endpoints), hold -3.6 ps (FF, 5 endpoints), `shift` hold -125.9 ps at `scan_in[7]` (SS; 114 endpoints at FF) and output hold -74.1 ps at `ring_out_data`; trial on r19 before its timing ECO: setup -14.4 ps (59 endpoints), hold -2.7 ps, `shift` hold -120.3 ps and -74.3 ps | r18 whole run, `4a550b6` with `122ebb9`'s constraints; r19 trial, `0a1d9ce` |
| Slew and port buffers (`signoff` electrical) | within Liberty's and the SDC's limits | r18 whole run: 352 pins over 320 ps at SS (the test-mode nets, worst 563 ps), 11 ports with no buffer; r19 trial before its ECO: 208 pins, worst 690 ps, 11 ports | r18 whole run; r19 trial |
| Whole sign-off run (`signoff run --record`) | SIGNOFF PASS | r18: 19 pass, and drc, sdc, constrained and record fail only on their pending rows (removed since); open: slack, electrical, ir, clocks, rtl, goals; DRC passes (149 of 744 windows, markers only in the rules stock blocks break) | r18 whole run, `4a550b6` |
| Clock trees (`signoff` clocks) | a tree at every register, clock slew, port registers within 5% or 30 ps of their mean | r18 whole run, 15 of 27 items: both raw clock ports drive the controllers' five registers with no tree between; `clk_lnk` port registers spread 70.6 ps about their mean at SS (against 44.4 ps); clock-pin slew 66.8 ps at TT at 6 pins (against 60) | r18 whole run |
| Shift-mode hold exception at scan flops' D pins | proved | every scan flop cell of the flow's views at both corners takes SI alone when SE = 1 (`make check-scan-select`, 48 cells; fails on a swapped cell) | `122ebb9` |
| Hold at FF, 8 ps, ideal clocks | met | -15.2 ps at SRAM write-data pins (before hold repair) | r13, `92abeb8` |
| Final netlist against the RTL (`signoff` rtl) | proved, or matched over random runs | fails (18,873 of 35,450 registers, outputs `lnk_tx_tc[1:0]`): flat synthesis merges equal registers bit by bit and the check pairs none of them; a trial synthesis keeping flops apart cut it to 13,874 on the synthesized netlist, still failing | r18 whole run; trial before r19 |
| Gate-level bench and equivalence (`signoff` gatesim, equiv) | pass on the final netlist | both pass on r18's final netlist (gatesim: the bench on the synthesized and final netlists, 800 s) | r18, `233939e` |
| Size | about 48,000 placed cells (size check: 1.5 times the 96,000 ceiling) | 132,981 at synthesis, 132,571 placed; size check passes | r12, `f445fee` |
| SLVT share | at most 35% of cells | 7.0% of 154,598 cells on the make-built final database (`make check-slvt`) | r19, `f2bd87a` |
| Starting utilization | 54% over the L-shaped core, scan flops included | 53.0% | r12, `f445fee` |
| Scan chains | 16, each inside one clock domain | 16 over 34,112 flops (7 link, 8 fabric, 1 ring) | r12, `f445fee` |
| Scan shift (zero-delay netlist) | every chain shifts its pattern out unchanged, with one inversion per flop | 16 of 16 chains on the placed netlist (seeds 1 and 7) and on the global-route netlist (seed 1, 1,059 s in Icarus) (`make check-scan`) | r12 netlist; r16, `33cd20c` |
| Skew and insertion, fast domains | 80 ps and 350 ps in every mode | at global route (`make check-clocks`, SS): skew 93.7 ps (`clk_lnk`) and 96.4 ps (`clk_fab`) in every mode; insertion 362.6 / 362.5 ps `func`, 411.8 / 411.4 ps `capture`, 535.0 / 534.4 ps `shift`; FF skew 86.8 / 86.9 ps | r18, `c072c9e` |
| Static IR drop | 3% per rail | 2.18% VDD, 1.87% VSS on r19 (`signoff` ir trial on the make-built database before its timing ECO); 3.87% and 3.66% on r18 with the old grid (whole run); estimates, typical-only SRAM power | r19 trial, `0a1d9ce`; r18 whole run |
| `bench_out_beats_per_kcycle` | at least 1000 | 801 | `signoff` bench, CI rehearsal of `430fbc1` |
| `bench_in_beats_per_kcycle` | at least 1000 | 801 | `signoff` bench, CI rehearsal of `430fbc1` |
| `bench_atomic_issues_per_kcycle` | at least 1000 | 775 | `signoff` bench, CI rehearsal of `430fbc1` |
| `bench_read_release_max_cycles` | at most 12 | 10 | `signoff` bench, CI rehearsal of `430fbc1` |
| Testbench | every run passes | 12 of 12 runs, `random` also at seeds 1 to 12 | `signoff` bench, CI rehearsal of `430fbc1` |
| Coverage | 90% of lines and branches | passes | `signoff` coverage, CI rehearsal of `430fbc1` |
| Mutants | 26 of 30, 14 of 20 | passes (4 survivors with reasons) | `signoff` mutants, CI rehearsal of `430fbc1` |
| Clock controllers (zero-delay netlist) | two full pulses per capture, none in shift, no runt | 14 of 14 checks (`make check-occ`) on the make-built final netlist (r18: same) | r19, `f2bd87a` |
| Four-state simulation | no control output unknown after reset | fails on the final netlist, 4 of 4 resets, on `scan_out` alone (some chains end on data flops without reset; the check counts `scan_out` as a control output); passed on the synthesized netlist of r08 | r18, `233939e` |

Placed figures are at the slow corner with ideal clocks and estimated
parasitics, and rest on the typical-only SRAM view, so they are estimates.
`ATOMIC_LANES` is 4, chosen after the first synthesis (run r01).

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), plan, integration notes and
  review table, with both plan reviews and five verification findings.
- Both Murphi models pass (`make model`).
- The full RTL passes all twelve testbench runs, `random` at seeds 1 to 12,
  coverage and the mutants check, in CI. The RTL is frozen at the RTL of
  `f445fee` (unchanged through `33cd20c`). A later RTL change needs a reason
  from a report, a review or a failing test; the open throughput figures
  below are such reasons.
- Placed setup with scan flops is within 0.3% of each period in `func` and
  `capture` (run r13, CI rehearsal of `430fbc1`), after the flow's timing
  repair at the end of placement. Early sign-off (sdc, constrained,
  exceptions) and our floorplan check pass in CI on the placed database.
- Sixteen scan chains are stitched by location, and every chain shifts a
  seeded pattern longer than itself with the inversion the integration
  notes give (`make check-scan`), on the placed netlist (r12) and on the
  global-route netlist with its hold buffers (r16, 1,059 s in Icarus).
- Clock trees are built and repaired at both corners, with the inferred
  clock gates at the leaves and the SRAM clock gates moved up the tree
  (runs r14, r16, r17, r18). Global routing has no
  overflow, and setup is within 7.3 ps and hold met on its parasitics in
  `func` (runs r15 to r18).
- Detailed routing ends with no violation and the GDS is written. Run r19
  built the routed database with `make` from the floorplan, with no pin
  script (1 h 38 min at eight threads, 48.7 GB: the machine needs swap).
- The whole sign-off run on r18's routed database is recorded
  (`runs/signoff.csv`): lock, size, placement, structure, grid, design,
  equiv, crossings, bench, lvs, coverage, macros, power, parasitics,
  corners, gatesim, mutants, routing and exceptions pass, and drc, sdc,
  constrained and record failed only on pending rows under which nothing
  failed, which are removed. Our clock-controller check (14 of 14) and
  SLVT share (7.0%) pass on the final netlist.
- Static IR drop passes on r19's make-built database with the new M8 and
  M9 straps (2.18% and 1.87%, sign-off trial, estimate); the recorded run
  of r18, with the old grid, missed (3.87%, 3.66%).
- The memories sit with their bottoms on the 2.16 um grid, so that their
  M4 pins lie on the M4 tracks; the SRAM pin failures of detailed routing
  in r15 and r16 did not come back in r17.
- Our own checks (clock controllers, unknown outputs after reset, scan
  shift, the shift exception's proof, skew and insertion, SLVT share,
  floorplan) each fail on their bad
  inputs (`make check-selftest`), and `make signoff` runs them after the
  sign-off command. `make views` writes the hand-off views.

Open (each is listed in `signoff/pending` with its figure):

- Timing after routing. The ECO stage (`flow/eco.tcl`, `flow/eco_repair.tcl`,
  `make eco`) made its edits on run r19's routed database (setup met in
  the repair's own view, 1,583 hold buffers, 14 port buffers, the ring's
  feed delayed 160 ps), but its detailed routing stopped on a pin without
  access point (DRT-1231), and routing again in the same session gave two
  million violations. `make` and `make signoff` therefore leave the
  timing session out by default (`ECO_TIMING=0`) and reach GDS;
  `ECO_TIMING=1` runs it and stops in its detailed routing. On r18
  (whole run) setup misses by 49.5 ps and hold by 3.6 ps; on r19 before the edits by 14.4 and 2.7 ps; in shift mode hold
  misses at the scan ports (120 to 126 ps) and the ring outputs (74 ps),
  which the stage's scan-port hold repair and ring feed delay address.
- The hand-off views of a timing-clean database: `make views` wrote all
  of them for r19's make-built final database (`ECO_TIMING=0`), which
  still misses timing.
- Our four-state check fails on the final netlist on `scan_out` alone:
  some chains end on data flops without reset (chain 14 on the
  initiator's W buffer), and the check counts `scan_out` as a control
  output.
- Clock skew and insertion miss in every mode (run r18, global route):
  skew 93.7 ps (`clk_lnk`) and 96.4 ps (`clk_fab`) against 80, insertion
  363 ps in `func`, 412 ps in `capture` and 535 ps in `shift` against 350
  (the plan aims at 280 in `func`). The SRAM pins are now inside the
  flops' window and the two shift trees are equal; the tails come from
  last-level nets of the second tree that span about 100 um, partly
  widened by the wide-net split's driver copies (run r18 record). Three
  scratch variants of the split and of the builder's clustering did not
  help; buffering those nets where they branch is the next fix.
- The rtl check of sign-off fails on every netlist tried, the synthesized
  one too, while the testbench passes on those netlists and equiv holds
  the final netlist to the synthesized one. Cause: flat synthesis merges
  equal registers bit by bit (the FIFOs' Gray and binary top bits, the
  packetizer's `s1_cls` and `fill_cls`), and the check, finding no
  partner, starts its proof from states the design never reaches; each
  unit passes alone. Keeping flops apart until mapping cut the misses from
  18,927 to 13,874 registers in a trial synthesis, still failing (run r18
  record).
- Dummy loads of the first tree lose their drivers when the later tree
  sessions remove buffers. The ECO stage (`flow/eco.tcl`, between route
  and finish) removes them (18 in r18, after which structure passes); the
  tree scripts should not leave them.
- Size: 132,981 cells at synthesis against about 48,000 planned. Inferred
  clock gates removed 56,000 cells (run r05); the header FIFOs, per-stream
  parse state, request record and atomic table remain flops.
- Throughput: under the stated traffic (64-beat write runs each way, acks
  riding) both data figures are 801. The inbound TC0 credit loop of about
  27 link cycles needs about seven credits per active peer, and the region
  gives eight in all (review table V-5). The atomic issue figure is 775
  because the initiator's two-entry W buffer stalls when memory takes W a
  cycle after AW.
- The block is not signed off.

## Building

The project needs the installed tools only: `signoff` (the sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, and `rumur` for the protocol models
(installed by `make model`).

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, testbench, coverage and mutants, the flow through detailed placement with scan chains, the floorplan check and early sign-off of the placed database |
| `make sim TEST=workload` | builds the testbench with Verilator and runs one test |
| `make model` | checks the two Murphi models (outside CI, about three minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make cts`, `make route`, `make eco`, `make finish` | clock trees, routing (detailed routing at `ROUTE_CORES`, default 8 threads; at nine it took 49.0 GB in run r18: give a 47 GB machine swap), the ECO stage on the routed database (its timing session only with `ECO_TIMING=1`, which stopped in detailed routing on r19), and fill with GDS |
| `make views` | the hand-off views of `6_final.odb` in `build/views`: GDS, abstract LEF, netlists, SPEF, a Liberty model for each corner and the SDC of each mode |
| `make check-clocks` | skew and insertion of both fast clock trees in every mode at the slow and fast corners (`CHECK_CLOCK_DB`, default `6_final.odb`) |
| `make signoff` | the flow to GDS from a clean checkout, the whole sign-off run and our own checks (`OWN_CHECKS`) on the final database |
| `make check-occ check-x check-slvt check-scan-select` | our own checks of the controllers, unknown outputs, SLVT share and the proof behind the shift-mode exception at scan flops' D pins (`check-selftest` runs them on bad inputs) |
| `make picture` | the floorplan picture of `PICTURE_DB` (default `6_final.odb`) in `PICTURE` (default `build/floorplan.png`): cells coloured by unit, macros, the two clock controllers and the notch. Gates whose names carry no unit take the unit of the cells on their small nets |
| `make check-scan` | scan shift simulation of every chain in `6_final.v`, or in the placed netlist with `CHECK_SCAN_NETLIST=build/checks/3_place.v` |

CI runs `.ci/run`, which calls `make ci`.

## Documents

- `doc/plan.rst`: the plan, with the units, memories, clocking and budgets
- `doc/interface.rst`: ports, link message format, ring registers, ordering
  and resets
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: review findings and where each is covered
- `doc/models.rst`: the Murphi models
- `runs/`: the run table and a record of each run that decided something
