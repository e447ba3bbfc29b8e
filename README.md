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

![routed block of run r25, cells coloured by unit](runs/r25_floorplan.png)

**Status: not signed off.** The last whole sign-off run is that of run
r23 (`signoff run --record` on r23's final database, sign-off
configuration and constraints of `975cd12`), the third layout of the
frozen RTL (`bd02fdb`), built by `make finish` from an empty build folder
at `b0116e9` and routed ECO of `92b87bd`. It passed 21 checks, among them
LVS, IR drop, crossings, equivalence, gate-level simulation, power and
every clock tree item. It failed DRC at 9 places where the router set two
V1 vias too close on the pins of ICGx8DC leaf clock gates (rule V1.S.2),
and clocks only on a pending row that no longer named a miss (removed).
Open there: hold -9.0 ps at FF in `shift` at one AXI input port path,
with setup met in every mode (+4.3 ps at SS); slew at one FIFO read select
(279 pins) and four scan ports without a buffer; the rtl check (7,920
registers unproved); and the throughput goals (801, 801 and 939 against
1000).

Run r25 (`341ce49`, every stage by `make` from an empty build folder) is
the first layout with all fixes since r23: synthesis keeps state
encodings, every scan port has a buffer, slew repair aims 20% under the
limit, the port hold step pads the pin with the most setup slack, the leaf
clock gates are ICGx5 (the V1.S.2 markers stood on ICGx8DC pins), and the
clock tree is the shorter one of the r24 tree trials. At global route it
met hold at both corners with no port hold buffer and missed setup by
4.54 ps at one endpoint, with no overflow. Detailed routing ended with 12
Rect Only markers on M5, all on the fabric's `clk_scan` feed, whose
non-default rule used widths that M5's width table does not allow (fixed
for the next run in `ee69184`, not yet run). After 27 threshold-voltage
swaps, sign-off's slack check on r25 meets setup in every mode (+0.66 ps)
and misses hold by 5.57 ps at FF in `shift` on one endpoint, the first
hop of scan chain 5. Its electrical check finds every port buffered and
slew over the limit at 72 pins of one clock-gate test-enable net. Its DRC,
on the same 149 windows, has no V1.S.2 marker left; it finds 2 M4.W.3
markers on the feed rule and one V6 spacing marker at the pin of
`ring_out_data[5]`. `func` and `capture` now meet 350 ps of insertion at
SS, and `shift` misses by 77 ps. LVS and our own checks pass on r25, and
the rtl check proves every output with 4,261 registers unmatched (r23:
7,919). No whole sign-off run has been made on r25.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Whole sign-off run (`signoff run --record`) | SIGNOFF PASS | r23: SIGNOFF FAIL; 21 pass; failed: drc (V1.S.2 at 9 leaf clock gates), clocks (a stale pending row only); open: slack, electrical, rtl, goals. r22: SIGNOFF OPEN, 22 pass | r23 whole run, database of `b0116e9` with the ECO of `92b87bd`, sign-off of `975cd12`, RTL `bd02fdb` |
| Setup after routing (`signoff` slack, SS) | met in every mode | r25: met in every mode, +0.66 ps (sign-off's slack check alone; flow's final report -4.17 ps after 27 threshold-voltage swaps, -31.92 ps before them). r23: met, +4.3 ps at SS (flow's final report +5.68 ps after the threshold-voltage ECO, -12.25 ps before it). r22: -42.4 ps in `func` and `capture` at 281 endpoints | r25, `341ce49`, `signoff run --only slack,electrical`; r23 whole run; r22 whole run |
| Hold after routing (`signoff` slack) | met in every mode and corner | r25: -5.57 ps in `shift` at FF on 1 of 42,201 endpoints, `scan_in[5]` to the first flop of chain 5, met elsewhere (sign-off's slack check alone). r23: met in `func` and `capture`; -9.0 ps in `shift` at FF at one port path (`tgt_awuser[0]` to the AW buffer). r22: -14.6 ps at FF at 57 scan-in hops | r25, `341ce49`, `signoff run --only slack,electrical`; r23 whole run; r22 whole run |
| Setup and hold at global route, merged constraints, both corners | met | r25: setup -4.54 ps at one endpoint, hold +14.66 ps, no port hold buffer, no overflow (26.93%); r24c: met, setup +3.23 ps, hold +13.36 ps, no overflow (27.64%), with the port hold step at the pin with the most setup slack; r24: setup -35.72 ps (one AW buffer input after 11 port hold buffers at its D pin), hold -22.82 ps; r23: setup +2.66 ps, hold -8.41 ps | r25, `341ce49`; r24c, `b73bafa` from r24's tree; r24, `63a271f`; r23, `b0116e9` |
| Slew and port buffers (`signoff` electrical) | within Liberty's and the SDC's limits | r25: every port buffered; slew over 320 ps at 72 pins at SS (73 at TT, 100 at FF), all test-enable pins of leaf clock gates on one BUFx24 net (350 ps at SS). r23: 279 pins over 320 ps at SS, 120 at TT, 142 at FF, all on one FIFO read select (366 ps at SS); 4 scan ports without a buffer. r24 buffers every scan port (seen at global route, not routed) | r25, `signoff run --only slack,electrical`; r23 whole run; r24 |
| Clock trees (`signoff` clocks) | a tree at every register, clock slew, port registers within 5% or 30 ps of their mean | every item passes on r23 (clock-pin slew within 60 ps at TT; r22: 64.0 ps at 15 pins) | r23 whole run |
| Skew and insertion, fast domains (`make check-clocks`) | 80 ps and 350 ps in every mode | r25 routed (flow's parasitics): skew 68.0 and 64.9 ps; insertion at SS met in `func` (312.5, 313.7 ps) and `capture` (343.1, 344.1), missed in `shift` (427.1, 426.7), every mode met at FF. r25 at the tree stage, estimated wires: skew 60.3 and 61.0 ps in `func` at SS, insertion 313.1 and 323.3 ps in `func`, 343.7 and 353.7 in `capture`, 436.5 and 451.6 in `shift` (link, fabric), every mode met at FF. r23 routed: skew within 80 ps everywhere (67.2 ps `clk_lnk`, 57.9 ps `clk_fab` in `func` at SS); insertion met in `func` at SS (336.2, 329.8 ps) and at FF in every mode, missed at SS in `capture` (386.6, 380.3 ps) and `shift` (499.4, 492.3 ps) | r25 final database and tree stage; r23, with sign-off's parasitics |
| Static IR drop (`signoff` ir) | 3% per rail | 2.15% VDD (15.1 mV), 2.03% VSS (14.2 mV), at the workload's power (117.8 mW) with the bump sources; estimates, typical-only SRAM power. r22: 2.97% VDD at 115.2 mW | r23 whole run |
| Detailed routing | no violation | r25: 12 Rect Only markers on M5, all on the fabric's `clk_scan` feed, whose rule set widths outside M5's width table (rule fixed in `ee69184`, not yet run); 1,746,672 vias, 2 h 25 min at eight threads, 48.9 GB at its peak with swap. r23: 0 violations (1,767,919 vias, 2 h 2 min, 47.8 GB) | r25, `341ce49`; r23, `b0116e9` |
| DRC, LVS (`signoff`) | no class of error beyond a stock block's | r25: no V1.S.2 marker; 2 M4.W.3 markers on the fabric's `clk_scan` feed rule (fixed in `ee69184`, not run) and 1 V6.S.1-2-3 at the pin of `ring_out_data[5]`, in the same 149 windows; LVS passes (metal traced to the cells' pins). r23: DRC fails on V1.S.2 (9 markers in 149 of 744 windows, every one on an ICGx8DC leaf clock gate's pins); LVS passes (metal traced to the cells' pins). r22: both pass | r25, `signoff run --only drc` and `--only lvs`; r23 whole run; r22 whole run |
| Final netlist against the RTL (`signoff` rtl) | proved, or matched over random runs | r25: fails; all 1,036 outputs proved equal, 4,261 of 35,548 registers unmatched (none differ), 51 undecided, 111 on one side only, 21 macro inputs unmatched. r23: 7,920 registers unproved, one of them differing, Yosys's FSM recoding among the causes (state encodings kept from `8817320`, in r25). The synthesis-removed head bits are constants or unread (traced) | r25, `signoff run --only rtl`; r23 whole run |
| Gate-level bench and equivalence (`signoff` gatesim, equiv) | pass | pass on r23's final netlist (24 of 24, 6 of 6) | r23 whole run |
| Size (`signoff` size) | at most 266,000 cells (twice the corrected plan of about 133,000) | 125,998 cells in r23's final netlist (sign-off's count); 136,769 at synthesis. The requirements estimate about 48,000: the header FIFOs, parse state, request record and atomic table are flops | r23 whole run |
| Outline (`die_area_um2`) | at most 69,891 um2 | 302.40 x 231.12 um bounding box (69,891 um2), fixed in `flow/floorplan.tcl` | r21 |
| Starting utilization | 54% over the L-shaped core, scan flops included | 54.2% over 50,132 um2 of rows | r21 |
| SLVT share (`make check-slvt`) | at most 35% of cells | 7.1% of 169,439 standard cells (r23: 7.4%) | r25; r23 |
| Scan chains | 16, each inside one clock domain, each ending on a flop that reset sets | 16 over 35,197 flops (one fewer than r24, since `last_source` keeps its two-bit encoding), cut evenly: 6 link chains of 2,391, 9 fabric chains of 2,188 to 2,189, one ring chain of 1,154; a buffer at every scan pin | r25 placement; r24 |
| Four-state simulation (`make check-x`) | no control output unknown after reset | pass, 4 of 4 resets, on the final netlists of r25, r23 and r22 | r25, r23, r22 |
| Scan shift (`make check-scan`) | every chain shifts its pattern out unchanged | 16 of 16 chains on the final netlists of r25 (35,197 flops, 8 min), r23 and r22 | r25, r23, r22 |
| Clock controllers (`make check-occ`) | two full pulses per capture, none in shift, no runt | 14 of 14 checks on r25's, r23's and r22's final netlists (3 min) | r25, r23, r22 |
| Hand-off views (`make views views-check`) | every view reads back against the netlist and the integration notes | pass on r25's final database (views of r25 in a scratch folder, not handed off: its database keeps 12 router markers and two timing misses); pass on r21's | r25; r21 |
| `bench_out_beats_per_kcycle` | at least 1000 | 801; with both peers sending at once 972, and 982 to 983 with the fourth proposal's patch (not in the RTL) | r23 whole run (bench); `make proposal-sim TEST=overlap` at `67bbe9a` |
| `bench_in_beats_per_kcycle` | at least 1000 | 801; with both peers sending at once 737, and 999 to 1000 with the fourth proposal's patch (not in the RTL) | r23 whole run (bench); `make proposal-sim TEST=overlap` at `67bbe9a` |
| `bench_atomic_issues_per_kcycle` | at least 1000 | 939 (775 before the six-entry W buffer); 968 with the patch's same-cycle reclaim, which breaks atomicity (FR-1) | r23 whole run (bench); `make proposal-sim` at `67bbe9a` |
| `bench_read_release_max_cycles` | at most 12 | 10 | r23 whole run (bench) |
| Testbench | every run passes | 12 of 12 runs of the CI list; of the directed runs for the later review, `five_headers` and `reset_open` pass, `strobed_rate` (530 against 750, traced to the packetizer's strobe reads) and `tc2_region` (936 against 1000) fail and are listed | r23 whole run; directed runs by `make sim` |
| Coverage | 90% of lines and branches | passes in r23's run (99.7% of lines, 98.8% of branches on the RTL of `bd02fdb` in r22's) | r23 and r22 whole runs |
| Mutants | 26 of 30, 14 of 20 | passes (3 survivors with reasons) | r23 whole run |
| CI (`.ci/run`, empty HOME) | passes within 180 min | passes in 22 min 49 s for `657c283` beside a placement run, 25 min 13 s for `ee69184` beside the ECO stage and finish of r25, and 23 min 12 s for `13cd819` | rehearsals of `657c283`, `ee69184` and `13cd819` |

Figures at placement and global route are at the slow corner with
estimated parasitics, and every figure that touches the register files
rests on their typical-only view, so it is an estimate. `ATOMIC_LANES` is 4,
chosen after the first synthesis (run r01).

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), plan, integration notes and
  review tables: both plan reviews, the verification findings, the review
  of the later specification changes (LS-1 to LS-5, each with its directed
  run) the review of the proposed RTL changes (RC-1 to RC-18) and the reviews of the second, third and fourth proposals for the two-peer rate (TP-1 to TP-11, TR-1 to TR-10, FR-1 to FR-11).
- Both Murphi models pass (`make model`).
- The RTL passes all twelve CI bench runs, coverage and the mutants check.
  RTL freeze is at `bd02fdb`, for the reasons in the plan's section
  Proposed changes to the frozen RTL (atomic W buffer, paired registers),
  and run r21 is its layout.
- One implementation SDC (`constraints/flow.sdc`) times func, capture and
  shift in every flow stage; with the port hold step at global route, r21
  meets hold in every mode at every corner after routing. Sign-off keeps
  its three mode SDCs.
- Routing with no violation, GDS, LVS, IR drop (2.15%), crossings,
  equivalence, gate-level simulation and every clock tree item of the
  sign-off on r23, and its whole sign-off run recorded.
- The outline is fixed at 302.40 x 231.12 um; every scan chain ends on a
  flop that reset sets; our four-state, controller and SLVT checks pass
  on r25's final netlist and database, the scan shift check on r23's, and
  the floorplan check on r21's database.
- Hand-off views: `make views` writes them and `make views-check` reads
  each one back (r25 and r21: pass). The hand-off GDS leaves out the merge's
  placement-blockage layer over the notch, and the Liberty models carry
  their supplies as `pg_pin`.
- CI (`.ci/run`, `make ci`) runs the function checks beside the flow to
  placement: 23 min 12 s in the rehearsal of `13cd819` with an empty HOME,
  every check kept.
- Our own checks each fail on their bad inputs (`make check-selftest`),
  and `make signoff` runs them after the sign-off command.

Open (each is listed in `signoff/pending` with its figure):

- DRC: r23 had 9 V1.S.2 markers, all on ICGx8DC leaf clock gates; with
  ICGx5 leaves r25 has none in the same windows. r25 has 12 Rect Only
  markers from the router and 2 M4.W.3 markers in sign-off's DRC, all on
  the fabric's `clk_scan` feed, whose non-default rule set widths that M4
  and M5 do not allow (fixed in `ee69184`, not yet run), and one V6
  spacing marker at the pin of `ring_out_data[5]`. They need an ECO route
  of those nets on r25's database or a new run.
- Hold: -5.57 ps at FF in `shift` on one endpoint in r25, the first hop of
  scan chain 5 from its port buffer, which met hold with its margin at
  global route (r23: -9.0 ps at an AXI input, which r25 meets). The AW
  buffer's port paths, which drew eleven buffers in r24, need none in
  r25. It needs a hold buffer by ECO on the routed database.
- Slew: 72 pins at SS in r25, all test-enable (SE) pins of leaf clock gates
  behind one BUFx24 that repair placed for 122 of them. Like r23's FIFO
  read select, that net met the limit with its 20% margin at global route
  and missed it once extracted, so repair must split such wide nets
  further before routing, or an ECO must.
- Clock insertion at SS in `shift`: 427.1 and 426.7 ps against 350 (r25,
  flow's parasitics), after three tree designs (r23's, tree trial 1 and
  r25's). `func` (312.5, 313.7 ps) and `capture` (343.1, 344.1 ps) now
  meet 350, as does every mode at FF. The `clk_scan` path from the pin
  through about 200 um of feed and the scan mux adds about 114 ps to the
  functional insertion, against the plan's 70 ps.
- The rtl check: on r25, whose synthesis keeps state encodings, every
  output is proved equal to the RTL and 4,261 of 35,548 registers stay
  unmatched (r23: 7,919), none found to differ, 111 on one side only. The
  synthesis-removed head bits are constants of every header written or
  never read, so the netlist is right there.
- Throughput: 801 out and in, 939 atomics in the testbench's `workload`
  on the frozen RTL. Four proposals were written and reviewed (RC, TP, TR
  and FR rows of the design review). The fourth measures both peers
  sending at once, the case that the third left open, and is counted as
  the third well-founded attempt. Its changes (a write-ack store, a third
  open write burst, same-cycle reclaim in the atomic table) are a patch
  over the frozen RTL, run by `make proposal-sim`: inbound reaches 999 to
  1000 in `overlap`, outbound stays at 982 to 983, held by the
  interface's 32-cycle ride bound for write acks (935 to 953 if the bound
  holds at `lnk_tx_`). Its review found that the same-cycle reclaim breaks
  atomicity (FR-1) and that a due ack's wait is unbounded under TC1 read
  traffic (FR-3), so the patch is not taken into the RTL. `strobed_rate`
  (530, needs a strobe read port of its own) and `tc2_region` (936) fail.
- The proposal's `ack_store` case with `+store_local_reset` fails on the
  frozen RTL as well. Its review traces this to the specification, which
  does not say what a fabric reset does to a message taken from the
  header FIFO but not yet started on `lnk_tx_`, and to the bench's
  reference model, which compares a write against one of the same AWID
  from before a reset (FR-6). Neither is fixed, and the case lives in the
  proposal's patch only.
- `make signoff` runs the four-state and scan checks on Icarus 13 from
  `/usr/local/bin`. Debian's Icarus 12, which `.ci/run` would install on a
  machine without one, fails them on its warnings, so they need Icarus 13.
- Release 1.0 is not made: no database passes sign-off, and no `make
  signoff` from a clean checkout has run.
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
| `make proposal-sim TEST=overlap` | applies the fourth proposal for the two-peer rate (`proposals/fourth_rate.patch`) to a copy of the tree in `build/proposal` and runs one test there; `PROPOSAL_ARGS` passes plusargs |
| `make model` | checks the two Murphi models (outside CI, about three minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make cts`, `make route`, `make eco`, `make finish` | clock trees, routing, the ECO stage on the routed database, and fill with GDS. Detailed routing runs at `ROUTE_CORES` (8) threads and needs about 48 GB: on a 47 GB machine give it swap and run nothing beside it (run r20's was killed for memory next to a sign-off run, and run r24's next to a CI rehearsal). The ECO stage keeps every wire: it sets non-default rules to the layers' widths, swaps threshold flavours for setup and for slew, and rebuilds the port routes that `ECO_PORT_ROUTES` names (r26 record). Its routed part (`ECO_ROUTE=1`, or `ECO_TIMING=1` alone) buffers and repairs on the routed database and routes the changed nets; it is off, since its detailed route filled the machine's memory on r25's database (r26 record) |
| `make views` | the hand-off views of `6_final.odb` in `build/views`: GDS, abstract LEF, netlists, SPEF, a Liberty model for each corner and the SDC of each mode |
| `make views-check` | reads every view in `VIEWS_DIR` back against the netlist and the integration notes, after `make views` when both are named (`check-selftest` runs it on bad inputs) |
| `make check-clocks` | skew and insertion of both fast clock trees in every mode at the slow and fast corners (`CHECK_CLOCK_DB`, default `6_final.odb`) |
| `make signoff` | the flow to GDS from a clean checkout, the whole sign-off run (`SIGNOFF_ARGS=--record` records its figures in `runs/signoff.csv`) and our own checks (`OWN_CHECKS`) on the final database |
| `make check-occ check-x check-slvt check-scan-select` | our own checks of the controllers, unknown outputs, SLVT share and the proof behind the shift-mode exception at scan flops' D pins (`check-selftest` runs them on bad inputs) |
| `make picture` | the floorplan picture of `PICTURE_DB` (default `6_final.odb`) in `PICTURE` (default `build/floorplan.png`): cells coloured by unit, macros, the two clock controllers and the notch. Gates whose names carry no unit take the unit of the cells on their small nets |
| `make check-scan` | scan shift simulation of every chain in `6_final.v`, or in the placed netlist with `CHECK_SCAN_NETLIST=build/checks/3_place.v`. It simulates only the cells that reach `scan_out`, with scan flops' D and clock gates' ENA tied unknown, about 11 minutes on r22 |

CI runs `.ci/run`, which calls `make ci`.

## Documents

- `doc/plan.rst`: the plan, with the units, memories, clocking and budgets
- `doc/interface.rst`: ports, link message format, ring registers, ordering
  and resets
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: review findings and where each is covered
- `doc/models.rst`: the Murphi models
- `runs/`: the run table and a record of each run that decided something
