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

**Status: not signed off.** The last whole `signoff run` (run r19's routed
database, commit `639ac6b`, 1 h 26 min, recorded in `runs/signoff.csv`)
passed 22 checks, DRC, LVS, equivalence, crossings, gatesim, power and
routing among them; IR drop failed only on its pending row, whose miss is
gone (2.18% VDD, 1.87% VSS; row removed); slack, electrical, clocks, rtl
and the throughput goals stay open (see the table).
Run r20 rebuilt the block with one implementation SDC for all three modes,
a fixed outline and rebuilt clock trees, and was judged at global route
(no overflow, setup -7.4 ps, hold -18.6 ps at two AXI input ports in
shift, flop spread 69 and 74 ps against 113 and 105 in r19); its detailed
routing ran out of memory beside the sign-off run, and a second start,
alone, was stopped in its third round to land (6,720 violations after the
second, as in r19), so r20 has no routed database yet. The routed ECO's timing
edits are made but do not route clean (`ECO_TIMING=0` by default). Since
r20 the RTL has moved on (`bd02fdb`: six-entry W buffer, atomics 775 to
939 in the bench; paired registers and constant header bits removed); the
bench, coverage and mutants pass on it, and no layout of it exists yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Whole sign-off run (`signoff run --record`) | SIGNOFF PASS | r19: SIGNOFF FAIL; 22 pass (lock, size, placement, structure, design, grid, bench, coverage, equiv, crossings, macros, lvs, power, gatesim, parasitics, corners, drc, mutants, exceptions, sdc, constrained, routing); ir failed only on its stale pending row; open: slack, electrical, clocks, rtl, goals | r19 whole run, `639ac6b` |
| Setup after routing (`signoff` slack, SS) | met in every mode | -14.4 ps in `func` and `capture` (u_atomic.x1_subtract to result[93]; 59 and 68 of 72,456 endpoints, 0.28 and 0.33 ns in all); r18: -49.5 ps | r19 whole run |
| Hold after routing (`signoff` slack) | met in every mode and corner | `func`/`capture` FF -2.7 ps (3 endpoints, SRAM write address); `shift` -120.3 ps at SS (`scan_in[7]` into a chain head, 38 endpoints; 138 at FF), output hold -74.3 ps at `ring_out_data` (66 ports) | r19 whole run |
| Setup and hold at global route, merged constraints, both corners | met | setup -7.4 ps (u_atomic.result[0]), TNS -32 ps; hold -18.6 ps at `tgt_arlen` into `u_ar_buffer.tail[3]` in `shift` at FF, every other endpoint met; `scan_in` and `ring_out_data` met; no overflow (26.2% usage) | r20, `6945de1` |
| Slew and port buffers (`signoff` electrical) | within Liberty's and the SDC's limits | 208 pins over 320 ps at SS (the test-mode nets, worst 690 ps at `u_occ_fab.u_test_mux/A1`), 11 ports with no buffer (`clk_fab`, `clk_lnk`, scan ports); r20 times the test-mode nets in its repair (no routed figure yet) | r19 whole run |
| Clock trees (`signoff` clocks) | a tree at every register, clock slew, port registers within 5% or 30 ps of their mean | r19, 15 of 27 items: the controllers' five raw-clock flops have no tree cell (r20 adds a clock buffer ahead of them); `clk_lnk` port registers 70.5 ps from their mean at SS (172 of 604, against 44.4); clock-pin slew 64.3 ps at TT at 5 pins (against 60) | r19 whole run |
| Skew and insertion, fast domains | 80 ps and 350 ps in every mode | r20 at global route (SS, through the pulse gate as in `capture`): flop spread 69.2 ps (`clk_fab`) and 74.2 ps (`clk_lnk`), mean 387 and 394 ps, which includes about 60 ps of pulse gate and scan mux that `func` does not pass; r19 at global route 112.8 and 104.9 ps; `shift` insertion about 535 ps (r18) | r20, `6945de1`; r18, `c072c9e` |
| Static IR drop | 3% per rail | 2.18% VDD (15.3 mV), 1.87% VSS, at the workload's power with the bump sources; estimates, typical-only SRAM power | r19 whole run |
| Detailed routing | no violation | r19: 0 violations after five rounds, 1,640,084 vias, 1 h 38 min at eight threads, 48.7 GB; r20: 55,928 then 6,720 violations in its first two rounds, stopped in the third to land | r19, `0a1d9ce` |
| DRC, LVS (`signoff`) | no class of error beyond a stock block's | pass (149 of 744 windows; LVS traces metal to the cells' pins) | r19 whole run |
| Final netlist against the RTL (`signoff` rtl) | proved, or matched over random runs | fails: 18,926 of 35,450 registers, outputs `lnk_tx_tc[1:0]`, 21 macro inputs; flat synthesis merges equal registers bit by bit. The RTL of `bd02fdb` keeps one register of each such pair; not yet synthesized into a layout | r19 whole run |
| Gate-level bench and equivalence (`signoff` gatesim, equiv) | pass | pass on r19's final netlist | r19 whole run |
| Size (`signoff` size) | at most 266,000 cells (twice the corrected plan of about 133,000) | 122,342 cells in r19's final netlist (sign-off's count); 132,981 at synthesis; 136,719 at synthesis of the RTL of `bd02fdb`. The requirements estimate about 48,000: the header FIFOs, parse state, request record and atomic table are flops | r19 whole run; `bd02fdb` |
| Outline (`die_area_um2`) | at most 69,891 um2 | 302.40 x 231.12 um bounding box (69,891 um2), fixed in `flow/floorplan.tcl` | r20, `6945de1` |
| Starting utilization | 54% over the L-shaped core, scan flops included | 52.9% | r20 |
| SLVT share | at most 35% of cells | 7.0% | r19, `f2bd87a` |
| Scan chains | 16, each inside one clock domain, each ending on a flop that reset sets | 16 over 34,112 flops (7 link, 8 fabric, 1 ring), every one ending on a synchronous-reset flop | r20, `6945de1` |
| Four-state simulation (`make check-x`) | no control output unknown after reset | pass, 4 of 4 resets, on r20's placed netlist (`scan_out` now known); failed on r18's final netlist on `scan_out` alone | r20, `6945de1` |
| Scan shift (`make check-scan`) | every chain shifts its pattern out unchanged | 16 of 16 chains on the placed netlist (r12) and the global-route netlist (r16); not run on r19 or r20 | r12; r16 |
| Clock controllers (`make check-occ`) | two full pulses per capture, none in shift, no runt | 14 of 14 checks on the final netlist | r19, `f2bd87a` |
| `bench_out_beats_per_kcycle` | at least 1000 | 801 | `signoff` bench, CI rehearsal of `a57312a` |
| `bench_in_beats_per_kcycle` | at least 1000 | 801 | `signoff` bench, CI rehearsal of `a57312a` |
| `bench_atomic_issues_per_kcycle` | at least 1000 | 939 (775 before the six-entry W buffer) | `signoff` bench, CI rehearsal of `a57312a` |
| `bench_read_release_max_cycles` | at most 12 | 10 | `signoff` bench |
| Testbench | every run passes | 12 of 12 runs of the CI list; of the directed runs for the later review, `five_headers` and `reset_open` pass, `strobed_rate` (530 against 750) and `tc2_region` (936 against 1000) fail and are listed | `signoff` bench, CI rehearsal of `a57312a` |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.8% of branches | `signoff --only coverage` on the RTL of `bd02fdb`; passes in the CI rehearsal of `a57312a` |
| Mutants | 26 of 30, 14 of 20 | passes (4 survivors with reasons) | CI rehearsal of `a57312a` |

Figures at placement and global route are at the slow corner with
estimated parasitics, and every figure that touches the register files
rests on their typical-only view, so it is an estimate. `ATOMIC_LANES` is 4,
chosen after the first synthesis (run r01).

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), plan, integration notes and
  review tables: both plan reviews, the verification findings, the review
  of the later specification changes (LS-1 to LS-5, each with its directed
  run) and the review of the proposed RTL changes (RC-1 to RC-18).
- Both Murphi models pass (`make model`).
- The RTL passes all twelve CI bench runs, coverage and the mutants check
  (CI). RTL freeze moved to `bd02fdb`, for the reasons in the plan's
  section Proposed changes to the frozen RTL (atomic W buffer, paired
  registers); layouts so far are of the RTL of `f445fee`.
- One implementation SDC (`constraints/flow.sdc`) times func, capture and
  shift in every flow stage, so placement, tree and global-route repair see
  the shift paths and the test-mode nets (run r20). Sign-off keeps its three
  mode SDCs.
- The outline is fixed at 302.40 x 231.12 um; every scan chain ends on a
  flop that reset sets, and our four-state check passes on r20's placed
  netlist.
- Detailed routing with no violation, GDS, DRC and LVS (run r19), and the
  whole sign-off run on r19 recorded.
- CI (`.ci/run`, `make ci`) runs the function checks beside the flow to
  placement: 24 min in the rehearsal of `a57312a` with an empty HOME
  (26 to 30 min before), every check kept.
- Our own checks each fail on their bad inputs (`make check-selftest`),
  and `make signoff` runs them after the sign-off command. `make views`
  writes the hand-off views; `make picture` draws the floorplan picture.

Open (each is listed in `signoff/pending` with its figure):

- Timing after routing: setup -14.4 ps and `shift` hold -120 ps
  (`scan_in[7]`) and -74 ps (`ring_out_data`) on r19, whose flow saw the
  functional SDC only. r20, with the merged SDC, met both shift ports at
  global route and missed hold at two AXI inputs by 18.6 ps, where hold
  repair stops (RSZ-0064) on registers of the fabric tree's late tail. Its
  detailed routing has to run again.
- The routed ECO: the timing edits of the merged constraints on r19 (11,146
  hold buffers, setup met) did not route (DRT-1231 at one flop's SE pin,
  then about two million violations once its neighbours' wires were
  removed). The cause is not found; `ECO_TIMING` stays 0.
- Clock trees: spread 69 to 74 ps at global route in r20 against 60 aimed
  at there and 80 at sign-off; insertion through the pulse gate 387 to
  394 ps and about 535 ps in `shift`, against 350.
- Slew on the test-mode nets and 11 unbuffered ports (r19); r20's flow
  repairs them, not yet measured after routing.
- The rtl check fails on r19's netlist; the RTL of `bd02fdb` removes the
  paired registers that it cannot match, not yet implemented.
- Throughput: 801 out and in, 939 atomics. The proposed inbound changes
  were reviewed and fall short by their own numbers (RC-1, RC-2), so they
  were not written. The strobed-write and TC2-backlog directed runs fail.
- Our scan shift and clock checks have not run on a final netlist of r20.
- The block is not signed off.

## Building

The project needs the installed tools only: `signoff` (the sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, and `rumur` for the protocol models
(installed by `make model`).

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, testbench, coverage and mutants, side by side with the flow through detailed placement with scan chains; then the floorplan check and early sign-off of the placed database |
| `make sim TEST=workload` | builds the testbench with Verilator and runs one test |
| `make model` | checks the two Murphi models (outside CI, about three minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make cts`, `make route`, `make eco`, `make finish` | clock trees, routing, the ECO stage on the routed database, and fill with GDS. Detailed routing runs at `ROUTE_CORES` (8) threads and needs about 48 GB: on a 47 GB machine give it swap and run nothing beside it (run r20's was killed for memory next to a sign-off run). The ECO's timing session and its routing run only with `ECO_TIMING=1`; they do not yet route clean (run r19 record) |
| `make views` | the hand-off views of `6_final.odb` in `build/views`: GDS, abstract LEF, netlists, SPEF, a Liberty model for each corner and the SDC of each mode |
| `make views-check` | reads every view in `VIEWS_DIR` back against the netlist and the integration notes, after `make views` when both are named (`check-selftest` runs it on bad inputs) |
| `make check-clocks` | skew and insertion of both fast clock trees in every mode at the slow and fast corners (`CHECK_CLOCK_DB`, default `6_final.odb`) |
| `make signoff` | the flow to GDS from a clean checkout, the whole sign-off run (`SIGNOFF_ARGS=--record` records its figures in `runs/signoff.csv`) and our own checks (`OWN_CHECKS`) on the final database |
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
