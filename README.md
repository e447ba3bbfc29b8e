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

![routed block of runs r25 and r26 (r26 changes no placement), cells coloured by unit](runs/r25_floorplan.png)

**Status: not signed off.** The RTL on main (`896e8b3`) mends seven
function faults found at the ports: stale response tails after a fabric
reset, inbound record and credit accounting, atomic R beats inside read
bursts, beats in the first link cycles after a link reset, the limits
after a ring reset alone, and the packetizer's idle cycle at a change of
peer. Each has a testbench case that fails on the RTL before, and all
twelve CI runs, coverage and the mutants check pass on it. Its first
layout, run r29, reached global route with no overflow but with setup at
-56.68 ps and hold at -13.52 ps, all on the AXI target's port paths: its
skid-buffer registers in the top left corner are clocked late on the
fabric tree, and the hold cells that pad their inputs then break
functional setup (r29 record). Run r31 grows those chains at the tree
stage on the ports' own branches, cuts tree nets of eight or more tree
buffers, and at global route takes out hold cells on paths that miss
setup where every corner's hold check allows: global route then has no
overflow and timing met (setup +0.75 ps, hold +13.53 ps; r31 record). Sign-off's rtl check on r29's
netlist found one register that the tree stage had left without a clock
driver, a fault of the tree stage's gate copies that `3874d68` mends.
Detailed routing, the ECO stage, finish and sign-off of the mended RTL
have not run.

The delivered database is still run r26, of the RTL of `bd02fdb`, which
does not hold these mends: run r25's routed database taken through the
ECO stage and finish. On r26, sign-off's slack check passes all 60 items
(setup +0.66 ps, hold +1.12 ps), its DRC finds no marker and LVS passes;
its whole sign-off run ends SIGNOFF FAIL with 23 checks passed, failing
clocks (clock-pin slew at TT at 10 pins) and leaving rtl, electrical and
goals open on their pending rows. `make finish` at `b5333d7` from r25's
route stage rebuilds r26 (run r28), and `make` at that commit rebuilds
r25's placement and cells to global route (r27 record). r26's ECO edits for r25's route (the
`clk_scan` feed rule set to the layers' widths, 30 threshold swaps, the
rebuilt route of `ring_out_data[5]`) run there. On main the tree stage
puts the feed on the layers' widths from the start; the ECO stage still
names that port, and whether the new route needs it is known only after
routing.

Open: the mended RTL's layout after global route (r31 meets timing there;
routing, ECO, finish and sign-off not run); on r26, slew at the test-enable pins of one clock-gate net
(59 pins at SS, 341 ps against 320) and clock-pin slew at TT (65.8 ps
against 60 at 10 pins), both needing routed edits that the ECO cannot yet
make cleanly (r27). The rtl check leaves registers of the same names on
both sides unpaired and stands as a `tool:` row. `shift` insertion at SS
misses 350 ps (416.0 and 426.8 ps on r26) after three tree designs. The
throughput goals (805, 805 and 939 against 1000 on the mended RTL) stay
open after four reviewed proposals, as do two directed runs. Release 1.0
is not made.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Whole sign-off run (`signoff run --record`) | SIGNOFF PASS | r27 (routed ECO, not delivered, not recorded): fails DRC (43,526 markers of ordered wires), LVS (3 shorts) and slack (-39.47 ps); 16 other checks pass; stopped before clocks and the checks after it reported. r26: SIGNOFF FAIL, 23 pass; failed: clocks (clock-pin slew at TT at 10 pins, listed after the run); open: rtl, electrical, goals. r25: SIGNOFF FAIL, 20 pass; failed: routing (12 Rect Only on the feed rule), clocks; open: rtl, drc, slack, electrical, goals. r23: SIGNOFF FAIL, 21 pass | r26 whole run, database of r25 (`341ce49`) with the ECO of `b1fd30b`, sign-off of `b180d42`; r25 whole run at `341ce49`; r23 whole run |
| Setup after routing (`signoff` slack, SS) | met in every mode | r26: met in every mode, +0.66 ps (flow's final report -4.17 ps after 27 setup swaps, -31.91 ps before them). r25: the same, +0.66 ps. r23: +4.3 ps. r22: -42.4 ps in `func` and `capture` at 281 endpoints | r26 whole run and `--only slack,electrical`; r25 whole run; r23 and r22 whole runs |
| Hold after routing (`signoff` slack) | met in every mode and corner | r26: met, +1.12 ps at FF; the narrower fabric feed moved the scan input budget of chain 5's first hop from -5.57 ps (r25) to a pass. r23: -9.0 ps in `shift` at FF at one port path. r22: -14.6 ps at FF at 57 scan-in hops | r26 whole run and `--only slack,electrical`; r25 whole run; r23 and r22 whole runs |
| Setup and hold at global route, merged constraints, both corners | met | r31 (mended RTL): met, setup +0.75 ps, hold +13.53 ps, no overflow (27.43%), with 30 hold cells trimmed (`2e8af70`); -33.29 ps with the first trim (`43a5aed`), -66.26 ps before any. r29 (mended RTL): setup -56.68 ps and hold -13.52 ps on the AXI target's port paths after 128 port hold buffers, no overflow (27.38%). r25: setup -4.54 ps at one endpoint, hold +14.66 ps, no port hold buffer, no overflow (26.93%); r24c: met, setup +3.23 ps, hold +13.36 ps, no overflow (27.64%), with the port hold step at the pin with the most setup slack; r24: setup -35.72 ps (one AW buffer input after 11 port hold buffers at its D pin), hold -22.82 ps; r23: setup +2.66 ps, hold -8.41 ps | r31, `47ead19` (tree stage) and `2e8af70`; r29, `e7d2fd9` and `6da924c`; r25, `341ce49`; r24c, `b73bafa` from r24's tree; r24, `63a271f`; r23, `b0116e9` |
| Slew and port buffers (`signoff` electrical) | within Liberty's and the SDC's limits | r27 (routed ECO, not delivered): 56 pins at SS (368.4 ps) after its buffer, 39 (354.9 ps) in r27b with one more SLVT swap. r26: every port buffered; slew over 320 ps at 59 pins at SS (341 ps), 72 at TT and 98 at FF, all test-enable pins of leaf clock gates on one net whose far cluster lies 35 um of thin wire from its BUFx24. r25: 72 pins at SS (350 ps). r23: 279 pins on one FIFO read select (366 ps) and 4 scan ports without a buffer | r27 whole run; r27b `--only slack,electrical`; r26 whole run and `--only slack,electrical`; r25 whole run; r23 whole run |
| Clock trees (`signoff` clocks) | a tree at every register, clock slew, port registers within 5% or 30 ps of their mean | r26 and r25: 24 of 27 items; clock-pin slew at TT over 60 ps at 10 of 35,221 pins in each mode (65.8 ps worst, behind one ICGx5 leaf gate of 12 flops). r23 (ICGx8DC leaves): every item passes | r26 and r25 whole runs; r23 whole run |
| Skew and insertion, fast domains (`make check-clocks`) | 80 ps and 350 ps in every mode | r26 (sign-off's parasitics): skew 68.0 and 64.9 ps; insertion at SS met in `func` (312.5, 313.7 ps) and `capture` (343.1, 344.1), missed in `shift` (416.0, 426.8), every mode met at FF. r25 (flow's parasitics): the same but `shift` 427.1 and 426.7. r23: `capture` (386.6, 380.3) and `shift` (499.4, 492.3) missed | r26 and r25 final databases; r23 |
| Static IR drop (`signoff` ir) | 3% per rail | r26 and r25: 2.00% VDD (14.0 mV), 1.93% VSS (13.5 mV) at the workload's power (107.1 mW) with the bump sources; estimates, typical-only SRAM power. r23: 2.15% VDD at 117.8 mW | r26 and r25 whole runs; r23 whole run |
| Detailed routing | no violation | r26: r25's routes with the feed rule at the layers' widths, no router run; sign-off's routing check passes (6 of 6; r25: 12 Rect Only on M5). r25: 12 Rect Only markers on M5, all on the fabric's `clk_scan` feed (rule widths outside M5's width table); 1,746,672 vias, 2 h 25 min at eight threads, 48.9 GB with swap. r23: 0 violations | r26 whole run (routing); r25, `341ce49`; r23, `b0116e9` |
| DRC, LVS (`signoff`) | no class of error beyond a stock block's | r26: no marker in the 149 windows of the deck's run; LVS passes (metal traced to the cells' pins). r25: 2 M4.W.3 markers on the feed rule and 1 V6.S.1-2-3 at the pin of `ring_out_data[5]`. r23: 9 V1.S.2 markers on ICGx8DC leaf gates | r26 whole run and `--only drc`, `--only lvs`; r25 and r23 whole runs |
| Final netlist against the RTL (`signoff` rtl) | proved, or matched over random runs | r29's global-route netlist (scratch configuration): all 1,036 outputs and every reset proved, 3,838 of 35,613 registers reported through 76 and 21 registers without a partner, and one register truly without a clock (tree stage, mended in `3874d68`). r25: all 1,036 outputs proved equal; 83 RTL and 28 netlist registers without a partner, some of the same name on both sides, and 4,261 of 35,548 registers unmatched behind them, none found to differ; a `tool:` row (r23: 7,919 unmatched). Listing the 83 under `[[retimed]]` passes the check only on random cycles in which 1,481 registers never change, so it is not taken | r29 `--only rtl`; r25 whole run; scratch run of `--only rtl` |
| Gate-level bench and equivalence (`signoff` gatesim, equiv) | pass | pass on r26's and r25's final netlists (24 of 24, 6 of 6), as on r23's | r26 and r25 whole runs; r23 whole run |
| Size (`signoff` size) | at most 266,000 cells (twice the corrected plan of about 133,000) | 125,668 cells in r26's and r25's final netlists (sign-off's count; r23: 125,998); 136,769 at synthesis. The requirements estimate about 48,000: the header FIFOs, parse state, request record and atomic table are flops | r26 and r25 whole runs |
| Outline (`die_area_um2`) | at most 69,891 um2 | 302.40 x 231.12 um bounding box (69,891 um2), fixed in `flow/floorplan.tcl` | r21 |
| Starting utilization | 54% over the L-shaped core, scan flops included | 54.2% over 50,132 um2 of rows | r21 |
| SLVT share (`make check-slvt`) | at most 35% of cells | 7.1% of 169,439 standard cells (11,992) in r26 and r25 (r23: 7.4%) | r26; r25; r23 |
| Scan chains | 16, each inside one clock domain, each ending on a flop that reset sets | r29 (mended RTL): 16 from `scan_in` to `scan_out` over 35,253 scan flops, each in one domain (9 fabric, 6 link, 1 ring), traced by the CI floorplan check. r25: 16 over 35,197 flops (one fewer than r24, since `last_source` keeps its two-bit encoding), cut evenly: 6 link chains of 2,391, 9 fabric chains of 2,188 to 2,189, one ring chain of 1,154; a buffer at every scan pin | r29 placement, `make check-floorplan`; r25 placement; r24 |
| Four-state simulation (`make check-x`) | no control output unknown after reset | pass, 4 of 4 resets, on the final netlists of r26, r25, r23 and r22 | r26, r25, r23, r22 |
| Scan shift (`make check-scan`) | every chain shifts its pattern out unchanged | 16 of 16 chains on the final netlists of r26 and r25 (35,197 flops), r23 and r22 | r26, r25, r23, r22 |
| Clock controllers (`make check-occ`) | two full pulses per capture, none in shift, no runt | 14 of 14 checks on the final netlists of r26, r25, r23 and r22 | r26, r25, r23, r22 |
| Hand-off views (`make views views-check`) | every view reads back against the netlist and the integration notes | pass on r26's final database (in a scratch folder, not handed off, since r26 is not signed off), as on r25's and r21's | r26; r25; r21 |
| `bench_out_beats_per_kcycle` | at least 1000 | 805 in `workload` on the mended RTL (801 before); in `overlap` (workloads below), with both peers sending at once, 969 to 986 over seeds 1 to 4 on the mended RTL, and 982 to 983 with the fourth proposal's patch (not in the RTL) | `--only design,bench,coverage,mutants` at `092f666`; r26 whole run (bench), as in r23's; `overlap` at `decbf96` (Run row below); `make proposal-sim TEST=overlap` at `67bbe9a` |
| `bench_in_beats_per_kcycle` | at least 1000 | 805 in `workload` on the mended RTL (801 before); in `overlap` (workloads below), with both peers sending at once, 736 to 740 over seeds 1 to 4 on the mended RTL, and 999 to 1000 with the fourth proposal's patch (not in the RTL) | `--only design,bench,coverage,mutants` at `092f666`; r26 whole run (bench), as in r23's; `overlap` at `decbf96` (Run row below); `make proposal-sim TEST=overlap` at `67bbe9a` |
| `bench_atomic_issues_per_kcycle` | at least 1000 | 939 (775 before the six-entry W buffer); 968 with the patch's same-cycle reclaim, which breaks atomicity (FR-1) | r26 whole run (bench), as in r23's; `make proposal-sim` at `67bbe9a` |
| `bench_read_release_max_cycles` | at most 12 | 10 | r26 whole run (bench), as in r23's; 10 on the mended RTL |
| Alternating-peer rate (plan, Budgets, Throughput) | 900 | 900 on the mended RTL, and the case fails below 900; 856 before the packetizer's mend | `--only design,bench,coverage,mutants` at `092f666` |
| Testbench | every run passes | mended RTL: 12 of 12 runs of the CI list, with a case for each of the seven function faults of the interface review (each fails on the RTL of `bd02fdb`); of the directed runs for the later review, `five_headers` and `reset_open` pass, `strobed_rate` (530 against 750, traced to the packetizer's strobe reads) and `tc2_region` (936 against 1000) fail and are listed | `--only design,bench,coverage,mutants` at `092f666`; r23 whole run; directed runs by `make sim` |
| Coverage | 90% of lines and branches | mended RTL: 99.7% of lines, 98.7% of branches. Passes in r26's and r23's runs (99.7% of lines, 98.8% of branches on the RTL of `bd02fdb` in r22's) | `092f666`; r26, r23 and r22 whole runs |
| Mutants | 26 of 30, 14 of 20 | mended RTL: passes, 28 of 30 and 19 of 20, the same three survivors as r26; two survivors in the mends' new logic (the atomic-share count of `tl_tag_alloc`, one peer's flag of a split compare-and-swap in `tl_rx_parse`) at `092f666` got cases that catch them (`reads_among_atomics`, split compare-and-swap from every peer) | `--only design,bench,mutants` at `4696f07`; `092f666`; r26, r25 and r23 whole runs |
| CI (`.ci/run`, empty HOME) | passes within 180 min | passes in 17 min 39 s for `73d3e18` (r31 record) and 17 min 11 s for `47ead19`, each beside r31's tree or global-route stage; 21 min 26 s for `902cedb` on a machine with little else running, 20 min 47 s for `2e309c5` (mended RTL and bench) beside r29's global route, 26 min 38 s for `135dd30` beside an ECO run and a global route, 24 min 17 s for `c64ae99` on an idle machine, 34 min 51 s for `b180d42` beside a whole sign-off run at eight threads, 22 min 49 s for `657c283` beside a placement run, 25 min 13 s for `ee69184` beside r25's ECO stage and finish, and 23 min 12 s for `13cd819` | rehearsals of `902cedb`, `2e309c5`, `135dd30`, `c64ae99`, `b180d42`, `657c283`, `ee69184` and `13cd819` |

The throughput figures come from the testbench's pacing, which the
interface does not give at the ports. On other traffic of the class that
the plan's Budgets define (runs of at least 64 data beats per peer and
class, both directions at once, acks riding, two peers at four credits),
inbound can be lower. The two workloads, at seed 1:

| Item | `workload` (805 out, 805 in; 801 and 801 on the RTL of `bd02fdb`) | `overlap` (969 out, 736 in, on the mended RTL at `decbf96`) |
|---|---|---|
| Peers, limits | peers 1 and 2; their limits towards the block TC0 4, TC2 4, TC1 8; the block's limits at reset (4, 4, 4) | the same |
| Messages | 16-beat writes with full strobes both ways, runs of four writes to or from one peer | the same |
| Inbound pacing | runs alternate between peers 1 and 2; a run starts when the peers are at most one run ahead of the local runs, the peer has four free slots and the previous run is down to its last write | each peer queues its next run of four writes whenever at most four of its TC0 writes are queued or being sent (counted in writes, not flits) and it has four free slots, so both send for the whole window |
| Outbound pacing | the block's run to a peer starts once that peer's run has begun to arrive, so the two overlap; at most four AWs queued on `tgt_`, no valid or ready gaps | runs to peers 1 and 2 in turn, as fast as `tgt_` takes them |
| Peers' write acks | 12 to 40 link cycles after the write's last beat; at most two ride in each TC0 or TC2 header beat to that peer, otherwise a TC1 flit within 32 link cycles | the same |
| Credits | the peers return each flit's credit 6 to 10 link cycles after its first beat (sampled 7 to 11 edges after it); the block returns TC1 credits 4 cycles after the first beat and TC0 credits when the fabric side reads the entries out | the same |
| Local memory (`ini_`) | B 4 fabric cycles after WLAST, first R beat 3 cycles after AR, readies always high | the same |
| Window | 4,000 fabric cycles after 1,500 of warm-up; out counts write and read-response data beats on `lnk_tx_`, in counts W beats on `ini_` | the same |
| Run | `make sim TEST=workload` | the `overlap` case of `proposals/fourth_rate.patch`, with the patch's bench files alone applied over the RTL in a scratch clone (`git apply --exclude=tb/tl_probe.sv --include='tb/*' -C1 proposals/fourth_rate.patch`, then `make sim TEST=overlap SIM_ARGS=+seed=1`); `make proposal-sim` applies the whole patch, RTL included, and gives the patch's figures instead |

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
  RTL freeze was at `bd02fdb`, for the reasons in the plan's section
  Proposed changes to the frozen RTL (atomic W buffer, paired registers),
  with run r21 as its first layout. The seven function mends at `896e8b3`
  each came with a case that fails on the RTL before; r29 is their first
  layout, r31 their second (to global route).
- One implementation SDC (`constraints/flow.sdc`) times func, capture and
  shift in every flow stage; with the port hold step at global route, r21
  meets hold in every mode at every corner after routing. Sign-off keeps
  its three mode SDCs.
- On r26's final database: setup and hold in every mode and corner
  (sign-off's slack, all 60 items), DRC with no marker in its windows and
  LVS. On r25's, in its whole sign-off run: IR drop (2.00% VDD, 1.93% VSS),
  crossings, equivalence, gate-level simulation, power and the rest
  listed in the targets table; the same again in r26's whole run, with
  routing and DRC passing there too.
- The outline is fixed at 302.40 x 231.12 um; every scan chain ends on a
  flop that reset sets; our four-state, controller, SLVT and scan shift
  checks pass on r26's final netlist and database, and the floorplan
  check on r29's placed database (mended RTL).
- Hand-off views: `make views` writes them and `make views-check` reads
  each one back (r26, r25 and r21: pass). The hand-off GDS leaves out the merge's
  placement-blockage layer over the notch, and the Liberty models carry
  their supplies as `pg_pin`.
- CI (`.ci/run`, `make ci`) runs the function checks beside the flow to
  placement: 20 min 47 s in the rehearsal of `2e309c5` (mended RTL) with
  an empty HOME, 24 min 17 s for `c64ae99`, every check kept.
- `make` at `b5333d7` rebuilds the delivered database: from r25's route
  stage, `make finish` gives r26's DEF and netlist (run r28), and from an
  empty folder `make global-route` gives r25's cells in r25's places, its
  hold buffers numbered in another order (r27 record). On main, `make`
  builds the mended RTL's layout.
- Our own checks each fail on their bad inputs (`make check-selftest`),
  and `make signoff` runs them after the sign-off command. The CI
  floorplan check traces every scan chain from `scan_in` to `scan_out`,
  holds it to one clock domain and fails on a placed database without scan
  flops, with a bad-input case for each.

Open (each is listed in `signoff/pending` with its figure, except the
layout of the mended RTL, which no sign-off run has seen):

- The mended RTL's layout (r31): global route meets timing after the chain
  trim; the AXI read and write skid buffers' registers sit in the top left
  corner, at the fabric tree's late end, so their input ports
  need hold padding that their functional setup pays for two to three
  times over. With `2e8af70`'s trim global route meets timing (setup
  +0.75 ps, hold +13.53 ps, r31 record); detailed routing, the ECO stage,
  finish and sign-off come next. Further steps: give those
  registers an earlier clock branch of their own,
  and make the tree stage's repair and the port hold step count the same
  cells (r31 record).

- Slew: 59 pins at SS in r26 (341 ps against 320), all test-enable (SE)
  pins of leaf clock gates on one net whose far cluster lies 35 um of thin
  wire from its BUFx24. Only a second buffer mends it, and that needs
  routing. SLVT swaps of the driver chain took 72 pins to 59 (r26). The
  routed ECO of r27 buffered the net, but placed the buffer on wire-load
  figures and left 58 pins at up to 382.7 ps, and its database failed DRC
  and LVS (r27 record). Like r23's FIFO read select, the net met the limit
  with the 20% margin at global route, so repair before routing must split
  such nets further in the next run.
- Clock-pin slew at TT: 65.8 ps against 60 at 10 of 35,221 register clock
  pins behind one ICGx5 leaf gate of 12 flops (r26). The gate stands 16 to
  31 um from its flops, since the tree stage moves only the leaf gates
  that it splits to their loads' centre. Run r27's ECO moved it and four
  others to their registers, but its whole sign-off run was stopped before
  the clocks check reported, and its database failed DRC and LVS.
- Clock insertion at SS in `shift`: 416.0 and 426.8 ps against 350 (r26),
  after three tree designs (r23's, tree trial 1 and r25's). `func` (312.5,
  313.7 ps) and `capture` (343.1, 344.1 ps) meet 350, as does every mode
  at FF. The `clk_scan` path from the pin through about 200 um of feed and
  the scan mux adds about 110 ps to the functional insertion, against the
  plan's 70 ps.
- The rtl check (a `tool:` row): every output is proved equal to the RTL,
  but the check leaves 83 RTL and 28 netlist registers without a partner,
  some of them under the same name on both sides, and 4,261 registers
  behind them unmatched, none found to differ. Gate-level simulation and
  equivalence pass on the same netlist. No own check proves the netlist
  against the RTL in the check's place.
- Throughput: 805 out and in, 939 atomics in the testbench's `workload`
  on the mended RTL (801, 801 and 939 on the frozen RTL), on the pacing
  that the workloads table gives. Four proposals were written and reviewed (RC, TP, TR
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
  frozen RTL as well. Its review traces this to a request that the link
  side had taken from its queue before a fabric reset, which still leaves
  with the old epoch and poisoned data (the interface now states this),
  and to the bench's reference model, which compares a write against one
  of the same AWID from before a reset (FR-6). The model is not fixed, and
  the case lives in the proposal's patch only.
- `make signoff` runs the four-state and scan checks on Icarus 13 from
  `/usr/local/bin`. Debian's Icarus 12, which `.ci/run` would install on a
  machine without one, fails them on its warnings, so they need Icarus 13.
- Release 1.0 is not made: no database passes sign-off, none holds the
  mended RTL, and no `make signoff` from a clean checkout has run. From an
  empty folder it takes about 5 h 10 min to GDS (r25's stages; r29 took
  1 h 40 min to global route at eight threads) and 2 h for the sign-off
  run, with our own checks after it, longer than a session here.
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
| `make cts`, `make route`, `make eco`, `make finish` | clock trees, routing, the ECO stage on the routed database, and fill with GDS. Detailed routing runs at `ROUTE_CORES` (8) threads and needs about 48 GB: on a 47 GB machine give it swap and run nothing beside it (run r20's was killed for memory next to a sign-off run, and run r24's next to a CI rehearsal). The ECO stage keeps every wire: it sets non-default rules to the layers' widths, swaps threshold flavours for setup and for slew, and rebuilds the port routes that `ECO_PORT_ROUTES` names (r26 record). Its routed part (`ECO_ROUTE=1`) buffers, repairs and moves far leaf clock gates on the routed database and routes the changed nets in a scratch copy that holds every other net as special wires (about 15 GB); it is off, since run r27's routes gave three shorts and 49 missing wires at sign-off's LVS (r27 record) |
| `make views` | the hand-off views of `6_final.odb` in `build/views`: GDS, abstract LEF, netlists, SPEF, a Liberty model for each corner and the SDC of each mode |
| `make views-check` | reads every view in `VIEWS_DIR` back against the netlist and the integration notes, after `make views` when both are named (`check-selftest` runs it on bad inputs) |
| `make check-floorplan` | the CI floorplan check on the placed database in `build/flow`: utilization, keep-outs, pin sides, macros, routing layers and every scan chain traced from `scan_in` to `scan_out` inside one clock domain (`check-selftest` runs it on bad inputs) |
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
