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

![routed block of run r31 (mended RTL), cells coloured by unit](runs/r31_routed.png)

**Status: not signed off.** The RTL on main (`896e8b3`) mends seven
function faults found at the ports: stale response tails after a fabric
reset, inbound record and credit accounting, atomic R beats inside read
bursts, beats in the first link cycles after a link reset, the limits
after a ring reset alone, and the packetizer's idle cycle at a change of
peer. Each has a testbench case that fails on the RTL before, and all
twelve CI runs, coverage and the mutants check pass on it.

Its layout, run r31, is the delivered database: routed with no violation
and taken through the ECO stage's threshold swaps (`aa4c6bd`) and finish.
Its recorded whole sign-off run (at `408209c`) ends SIGNOFF OPEN, with 25
checks passed and none failed. Setup (+5.58 ps) and hold
(+1.90 ps) are met in every mode and corner, DRC finds no marker, LVS,
IR drop, routing, electrical (every slew within its limit) and the rest
pass. Open, each on its `signoff/pending` row: clock-pin slew at TT
(67.26 ps against 60 at 16 pins behind six leaf clock gates that stand 16
to 34 um from their flops), the rtl check (a `tool:` row: registers of
the same names on both sides left without a partner; every output
proved), and the throughput goals (805, 805 and 939 against 1000). Our
own checks pass on it, except `check-clocks`: insertion at SS misses 350
ps in `shift` (434.6 and 453.6 ps) and, for `clk_fab`, in `capture`
(370.5 ps). Release 1.0 is not made.

Run r32 (tree stage of `f8760b4`) met 350 ps of insertion in `capture`
(310.8 and 335.9 ps) and came under r26's `shift` figures, but its
recorded whole sign-off run (on `f8760b4`'s database) ends SIGNOFF FAIL on
ir (3.11% VDD at the link tree's level-2 buffer `clkbuf_2_1_0`, at the
end of a rail fed from one side between two memories), with skew over 80
ps (85.7 and 80.6 ps) and 8 register clock pins over 60 ps at TT (75.48
ps). Run r33 works on those causes (tree stage of `be12b21`: leaf gates split
where their registers stand apart, no dummy loads on gate nets, clock
buffers at a row's end moved onto a strap; ECO stage of `74f9f20`: skew
by slower flavours of tree cells). It routed with no violation, but its
ECO stage stopped on a leaf gate left without a clock: the tree builder
drops one of two sinks that stand at the same place. `14e469a` mends that
in the tree stage, and `127f5ec` measures the clock buffers against their
straps again after legalization; the tree stage of `127f5ec` alone (run
r34, tree stage only) clocks every leaf gate and puts that buffer 0.19
um of rail from its supply, and nothing after the tree stage has run at
either commit. A probe
that took r33's routed database through the ECO stage and finish with
that gate unclocked read capture at 344.1 and 317.1 ps, shift at 411.5
and 402.1 ps (both under r26's), no register clock pin over 60 ps at TT,
link skew 81.6 ps (over 80), 32 pins over the slew limit at SS behind
one placement buffer, and sign-off's ir check alone 3.05% of VDD at the
same buffer as r32's, which the supply step had not moved (r33 record). So r31 stays the delivered database,
and `make finish` at `fa5bfff` rebuilds it; `make` on main runs the tree
stage of `127f5ec` (run r34 ran that stage alone) and everything after
it, which no run has done yet.

The earlier delivered database, run r26, is of the RTL of `bd02fdb`,
without the mends; `make finish` at `b5333d7` rebuilds it from r25's
route stage (run r28), with its ECO's rebuilt route of `ring_out_data[5]`,
which r31's route does not need.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Whole sign-off run (`signoff run --record`) | SIGNOFF PASS | r32 (main's flow, not delivered): SIGNOFF FAIL, 24 pass; failed: ir (3.11% VDD); open: rtl, clocks, goals. r31 (mended RTL, delivered): SIGNOFF OPEN, 25 pass, none fails; open: rtl, clocks, goals (the first run, at `aa4c6bd`, failed only on the stale electrical pending row, since removed). r26 (RTL of `bd02fdb`): SIGNOFF FAIL, 23 pass; failed: clocks; open: rtl, electrical, goals | r32 whole run (recorded, `f8760b4`); r31 whole runs at `408209c` and `aa4c6bd`; r26 whole run |
| Setup after routing (`signoff` slack, SS) | met in every mode | r31: met in every mode, +5.58 ps (`capture`; `func` +7.34 ps), with 21 threshold swaps in the ECO stage, 15 of them hold cells on the AXI target's port paths (-9.99 ps before those, -13.21 ps before any swap, flow's extraction). r26: +0.66 ps | r31 whole run; r26 whole run |
| Hold after routing (`signoff` slack) | met in every mode and corner | r31: met, +1.90 ps at FF in `func` and `capture` (`shift` +7.28 ps). r26: +1.12 ps at FF | r31 whole run; r26 whole run |
| Setup and hold at global route, merged constraints, both corners | met | r31 (mended RTL): met, setup +0.75 ps, hold +13.53 ps, no overflow (27.43%), with 30 hold cells trimmed (`2e8af70`); -33.29 ps with the first trim (`43a5aed`), -66.26 ps before any. r29 (mended RTL): setup -56.68 ps and hold -13.52 ps on the AXI target's port paths after 128 port hold buffers, no overflow (27.38%). r25: setup -4.54 ps at one endpoint, hold +14.66 ps, no port hold buffer, no overflow (26.93%); r24c: met, setup +3.23 ps, hold +13.36 ps, no overflow (27.64%), with the port hold step at the pin with the most setup slack; r24: setup -35.72 ps (one AW buffer input after 11 port hold buffers at its D pin), hold -22.82 ps; r23: setup +2.66 ps, hold -8.41 ps | r31, `47ead19` (tree stage) and `2e8af70`; r29, `e7d2fd9` and `6da924c`; r25, `341ce49`; r24c, `b73bafa` from r24's tree; r24, `63a271f`; r23, `b0116e9` |
| Slew and port buffers (`signoff` electrical) | within Liberty's and the SDC's limits | r31: every item passes, every port buffered, worst slew 318.0 ps at FF against 320 (`_136151_/A1`), capacitance within limits. r26: slew over 320 ps at 59 pins at SS (341 ps), all test-enable pins of leaf clock gates on one net | r31 whole run; r26 whole run |
| Clock trees (`signoff` clocks) | a tree at every register, clock slew, port registers within 5% or 30 ps of their mean | r33 probe (TT Liberty, flow's final parasitics, not sign-off): no register clock pin over 60 ps. r32: 8 pins, 75.48 ps. r31: 24 of 27 items; clock-pin slew at TT over 60 ps at 16 of 35,277 pins in each mode (67.26 ps worst), behind six ICGx5 leaf gates that stand 16 to 34 um from their flops; trees and port skew pass. r26: 24 of 27, 10 pins (65.8 ps) | r33 probe (r33 record); r32, r31 and r26 whole runs |
| Skew and insertion, fast domains (`make check-clocks`) | 80 ps and 350 ps in every mode | r33 probe (routed database through ECO and finish with one leaf gate unclocked; check-clocks' script with the flow's final parasitics): skew 81.6 and 63.7 ps, insertion `func` 313.3 and 286.7, `capture` 344.1 and 317.1, `shift` 411.5 and 402.1. r32: skew 85.7 and 80.6, `capture` 310.8 and 335.9, `shift` 390.5 and 420.7. r31 (sign-off's parasitics): skew 75.8 and 71.8 ps; insertion at SS met in `func` (317.2, 340.1 ps), missed in `capture` for `clk_fab` (347.9, 370.5) and in `shift` (434.6, 453.6); every mode met at FF. r26: `func` 312.5 and 313.7, `capture` 343.1 and 344.1, `shift` 416.0 and 426.8 | r33 probe (r33 record); r32, r31 and r26 final databases |
| Static IR drop (`signoff` ir) | 3% per rail | r33 probe (`--only ir`): 3.05% VDD (21.4 mV), 2.23% VSS, at the link tree's level-2 buffer at a channel's rail end (r33 record). r32: 3.11% VDD (21.8 mV) at the same spot. r31: 2.15% VDD (15.1 mV), 1.92% VSS (13.4 mV) at the workload's power (107.2 mW) with the bump sources; estimates, typical-only SRAM power. r26: 2.00% and 1.93% at 107.1 mW | r33 probe; r32 whole run; r31 whole run; r26 whole run |
| Detailed routing | no violation | r31 (mended RTL): 0 violations, 1,760,306 vias, 1 h 30 min in the router at eight threads (47.8 GB peak, with swap). r26: r25's routes with the feed rule at the layers' widths, no router run; sign-off's routing check passes (6 of 6; r25: 12 Rect Only on M5). r25: 12 Rect Only markers on M5, all on the fabric's `clk_scan` feed (rule widths outside M5's width table); 1,746,672 vias, 2 h 25 min at eight threads, 48.9 GB with swap. r23: 0 violations | r31, `decbf96`; r26 whole run (routing); r25, `341ce49`; r23, `b0116e9` |
| DRC, LVS (`signoff`) | no class of error beyond a stock block's | r31: DRC passes (the deck's 258 rules, 0 violations), LVS passes (no short, no open of 170,402 nets, every port labelled). r26: the same. r25: 2 M4.W.3 and 1 V6.S.1-2-3 markers | r31 whole run; r26 whole run; r25 |
| Final netlist against the RTL (`signoff` rtl) | proved, or matched over random runs | r31: open on its `tool:` row: all 1,036 outputs proved; 85 RTL and 30 netlist registers without a partner, several of the same name on both sides, 9,930 of 35,604 registers unmatched behind them and 47 undecided, one of those names (`pend_valid`) reported as differing; 21 macro inputs the same way. r29's global-route netlist: one register truly without a clock (tree stage, mended in `3874d68`). r25: 4,261 unmatched, none found to differ | r31 whole run; r29 `--only rtl`; r25 whole run |
| Gate-level bench and equivalence (`signoff` gatesim, equiv) | pass | r31: 24 of 24 and 6 of 6 (every output, register, clock, reset and macro input of the final netlist proved against the synthesised one); r26 and r25 the same | r31 whole run; r26 and r25 whole runs |
| Size (`signoff` size) | at most 266,000 cells (twice the corrected plan of about 133,000) | 125,835 cells in r31's final netlist (sign-off's count; r26: 125,668); 136,392 at synthesis; cell area 26,632 um2. The requirements estimate about 48,000: the header FIFOs, parse state, request record and atomic table are flops | r31 whole run; r26 |
| Outline (`die_area_um2`) | at most 69,891 um2 | 302.40 x 231.12 um bounding box (69,891 um2), fixed in `flow/floorplan.tcl` | r21 |
| Starting utilization | 54% over the L-shaped core, scan flops included | 54.2% over 50,132 um2 of rows | r21 |
| SLVT share (`make check-slvt`) | at most 35% of cells | 7.5% of 170,074 standard cells (12,772) in r31; 7.1% in r26 | r31; r26 |
| Scan chains | 16, each inside one clock domain, each ending on a flop that reset sets | r31 (mended RTL): 16 from `scan_in` to `scan_out` over 35,253 scan flops, each in one domain (9 fabric chains of 2,188 to 2,189, 6 link chains of 2,397 to 2,398, one ring chain of 1,170), traced by the floorplan check and shifted by `check-scan` | r31 (r29's placement), `make check-floorplan`, `make check-scan` |
| Four-state simulation (`make check-x`) | no control output unknown after reset | pass, 4 of 4 resets, on the final netlist of r31, as on r26's, r25's, r23's and r22's | r31; r26, r25, r23, r22 |
| Scan shift (`make check-scan`) | every chain shifts its pattern out unchanged | 16 of 16 chains on r31's final netlist (35,253 flops), as on r26's and r25's | r31; r26, r25 |
| Clock controllers (`make check-occ`) | two full pulses per capture, none in shift, no runt | 14 of 14 checks on r31's final netlist, as on r26's, r25's, r23's and r22's | r31; r26, r25, r23, r22 |
| Hand-off views (`make views views-check`) | every view reads back against the netlist and the integration notes | pass on r31's final database (in `build/views`; not handed off, since r31 is not signed off), as on r26's, r25's and r21's | r31; r26; r25; r21 |
| `bench_out_beats_per_kcycle` | at least 1000 | 805 in `workload` on the mended RTL (801 before); in `overlap` (workloads below), with both peers sending at once, 923 to 986 over seeds 1 to 60 on the mended RTL (969 at seed 1; the `overlap` column says what sets it), and 982 to 983 over the same seeds with the fourth proposal's patch (not in the RTL) | `--only design,bench,coverage,mutants` at `092f666`; r31 whole run (bench, mended RTL); r26 whole run (frozen RTL); `overlap` at `fa5bfff`, seeds 1 to 60 (Run row below); `make proposal-sim TEST=overlap` at `67bbe9a`, seeds 1 to 60 |
| `bench_in_beats_per_kcycle` | at least 1000 | 805 in `workload` on the mended RTL (801 before); in `overlap` (workloads below), with both peers sending at once, 692 to 747 over seeds 1 to 60 on the mended RTL (736 at seed 1; the `overlap` column says what sets it), and 999 to 1000 over the same seeds with the fourth proposal's patch (not in the RTL) | `--only design,bench,coverage,mutants` at `092f666`; r31 whole run (bench, mended RTL); r26 whole run (frozen RTL); `overlap` at `fa5bfff`, seeds 1 to 60 (Run row below); `make proposal-sim TEST=overlap` at `67bbe9a`, seeds 1 to 60 |
| `bench_atomic_issues_per_kcycle` | at least 1000 | 939 (775 before the six-entry W buffer); 968 with the patch's same-cycle reclaim, which breaks atomicity (FR-1) | r31 whole run (bench, mended RTL); r26 whole run (frozen RTL); `make proposal-sim` at `67bbe9a` |
| `bench_read_release_max_cycles` | at most 12 | 10 | r31 whole run (bench, mended RTL); r26 whole run (frozen RTL) |
| Alternating-peer rate (plan, Budgets, Throughput) | 900 | 900 on the mended RTL, and the case fails below 900; 856 before the packetizer's mend | r31 whole run (bench); `--only design,bench,coverage,mutants` at `092f666` |
| Testbench | every run passes | mended RTL: 12 of 12 runs of the CI list, with a case for each of the seven function faults of the interface review (each fails on the RTL of `bd02fdb`); of the directed runs for the later review, `five_headers` and `reset_open` pass, `strobed_rate` (530 against 750, traced to the packetizer's strobe reads) and `tc2_region` (936 against 1000) fail and are listed | `--only design,bench,coverage,mutants` at `092f666`; r23 whole run; directed runs by `make sim` |
| Coverage | 90% of lines and branches | mended RTL: 99.7% of lines, 98.7% of branches (r31 whole run; `092f666`). RTL of `bd02fdb`: 99.7% and 98.8% (r22's run) | r31 whole run; `092f666`; r22 whole run |
| Mutants | 26 of 30, 14 of 20 | mended RTL: passes, 28 of 30 and 19 of 20 (r31 whole run), the same three survivors as r26; two survivors in the mends' new logic (the atomic-share count of `tl_tag_alloc`, one peer's flag of a split compare-and-swap in `tl_rx_parse`) at `092f666` got cases that catch them (`reads_among_atomics`, split compare-and-swap from every peer) | r31 whole run; `--only design,bench,mutants` at `4696f07`; `092f666`; r26, r25 and r23 whole runs |
| CI (`.ci/run`, empty HOME) | passes within 180 min | passes in 16 min 12 s for `408209c` beside r31's second whole sign-off run, 15 min 13 s for `0e8bace` beside r31's ECO stage, 17 min 39 s for `73d3e18` and 17 min 11 s for `47ead19` beside r31's tree or global-route stage, 24 min 17 s for `c64ae99` on an idle machine, 34 min 51 s for `b180d42` beside a whole sign-off run at eight threads (later commits change documents only) | rehearsals of `408209c`, `0e8bace`, `73d3e18`, `47ead19`, `c64ae99` and `b180d42` |

The throughput figures come from the testbench's pacing, which the
interface does not give at the ports. On other traffic of the class that
the plan's Budgets define (runs of at least 64 data beats per peer and
class, both directions at once, acks riding, two peers at four credits),
inbound can be lower. The two workloads, at seed 1:

| Item | `workload` (805 out, 805 in; 801 and 801 on the RTL of `bd02fdb`) | `overlap` on the mended RTL (969 out, 736 in at seed 1; 923 to 986 out and 692 to 747 in over seeds 1 to 60, as the block's write acks below decide) |
|---|---|---|
| Peers, limits | peers 1 and 2; their limits towards the block TC0 4, TC2 4, TC1 8; the block's limits at reset (4, 4, 4) | the same |
| Messages | 16-beat writes with full strobes both ways, runs of four writes to or from one peer | the same |
| Inbound pacing | runs alternate between peers 1 and 2; a run starts when the peers are at most one run ahead of the local runs, the peer has four free slots and the previous run is down to its last write | each peer queues its next run of four writes whenever at most four of its TC0 writes are queued or being sent (counted in writes, not flits) and it has four free slots, so both send for the whole window |
| Outbound pacing | the block's run to a peer starts once that peer's run has begun to arrive, so the two overlap; at most four AWs queued on `tgt_`, no valid or ready gaps | runs to peers 1 and 2 in turn, as fast as `tgt_` takes them |
| Peers' write acks | 12 to 40 link cycles after the write's last beat; at most two ride in each TC0 or TC2 header beat to that peer, otherwise a TC1 flit within 32 link cycles | the same |
| Credits | the peers return each flit's credit 6 to 10 link cycles after its first beat (sampled 7 to 11 edges after it); the block returns TC1 credits 4 cycles after the first beat and TC0 credits when the fabric side reads the entries out | the same |
| Local memory (`ini_`) | B 4 fabric cycles after WLAST, first R beat 3 cycles after AR, readies always high | the same |
| Window | 4,000 fabric cycles after 1,500 of warm-up; out counts write and read-response data beats on `lnk_tx_`, in counts W beats on `ini_` | the same |
| Block's write acks | not traced across seeds | they leave in the order they were produced, so those to peers 1 and 2 alternate; the third ack of each local run of four writes either rides on the run's last write or misses its header and leaves in a TC1 flit of its own, as cycle timing that this table does not fix decides, and a run keeps one way for its whole window: 61 TC1 flits on `lnk_tx_` at 986 out, 115 at 923 |
| Run | `make sim TEST=workload` | the `overlap` case of `proposals/fourth_rate.patch`, with the patch's bench files alone applied over the RTL in a scratch clone (`git apply --exclude=tb/tl_probe.sv --include='tb/*' -C1 proposals/fourth_rate.patch`, then `make sim TEST=overlap SIM_ARGS=+seed=N` for each seed N); `make proposal-sim` applies the whole patch, RTL included, and gives the patch's figures instead |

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
  layout (to global route), r31 their second and the delivered database.
- One implementation SDC (`constraints/flow.sdc`) times func, capture and
  shift in every flow stage. Sign-off keeps its three mode SDCs.
- On r31's final database, in its whole sign-off run: setup and hold in
  every mode and corner (all 60 slack items), slew and capacitance
  (electrical), DRC, LVS, routing, IR drop (2.15% VDD, 1.92% VSS),
  crossings, equivalence, gate-level simulation, power and the rest
  listed in the targets table.
- The outline is fixed at 302.40 x 231.12 um; every scan chain ends on a
  flop that reset sets; our four-state, controller, SLVT and scan shift
  checks pass on r31's final netlist and database, and the floorplan
  check on its placed database.
- Hand-off views: `make views` writes them and `make views-check` reads
  each one back (r31, r26, r25 and r21: pass). The hand-off GDS leaves out the merge's
  placement-blockage layer over the notch, and the Liberty models carry
  their supplies as `pg_pin`.
- CI (`.ci/run`, `make ci`) runs the function checks beside the flow to
  placement, every check kept (targets table for its times).
- `make` on main runs the tree stage of `127f5ec` (r33's, with leaf
  drivers kept apart and the supply step again after legalization) from r29's placement, then global route, detailed
  routing, the ECO stage of `74f9f20` and finish; run r34 took that
  commit through the tree stage only. At `be12b21` the same flow gave run r33, which
  stopped in its ECO stage (r33 record). `make finish` at `f8760b4`
  rebuilds r32, at `fa5bfff` the delivered database r31 (tree stage of
  `47ead19`, global route of `2e8af70`, ECO stage of `aa4c6bd`), and at
  `b5333d7` the earlier delivered database r26 from r25's route stage
  (run r28).

Open (each is listed in `signoff/pending` with its figure):

- Clock trees (issue 34). On r31, the delivered database: 16 register
  clock pins over 60 ps at TT (67.26 ps) behind six leaf gates 16 to 34
  um from their flops, and insertion at SS over 350 ps in `shift` (434.6,
  453.6 ps) and for `clk_fab` in `capture` (370.5 ps). r32 met `capture`
  (310.8, 335.9) and came under r26's `shift` (390.5, 420.7, against
  416.0 and 426.8), but missed skew (85.7, 80.6 ps), IR drop (3.11%) and
  had 8 other TT pins over 60 ps (75.48 ps). r33's probe (its routed
  database through ECO and finish with one leaf gate unclocked, flow's
  parasitics) met `capture` (344.1, 317.1) and TT clock-pin slew, came
  under r26's `shift` (411.5, 402.1), met fabric skew (63.7) and missed
  link skew (81.6 ps, after the ECO stage's skew swaps from 99.1), with
  32 pins over the slew limit at SS behind one placement buffer and
  3.05% of static drop (sign-off's ir check alone). Next
  steps (r33 record): run `127f5ec`'s flow; let the skew step work on
  every pin below the target rather than the single earliest; check the
  supply step's buffers again after legalization; find why r33's link
  tree is 25 ps later than r32's after the tree stage. `shift` still
  misses 350: the `clk_scan` feed and the scan mux add about 110 ps to
  the functional insertion, against the plan's 70 ps.
- The AXI read and write skid buffers' registers sit in the top left
  corner, at the fabric tree's late end, so their input ports need hold
  padding that their functional setup pays for: r31 meets both only after
  the chain trim at global route and SLVT hold cells in the ECO stage (the
  closest hold check after a swap keeps 5.56 ps, flow's extraction).
  Further steps: give those registers an earlier clock branch of their
  own, and make the tree stage's repair and the port hold step count the
  same cells (r31 record).
- The rtl check (a `tool:` row): every output is proved equal to the RTL,
  but the check leaves registers of the same names on both sides without a
  partner (85 RTL and 30 netlist registers on r31) and 9,930 registers
  behind them unmatched; the one it reports as differing, `pend_valid`, is
  one of those names. Gate-level simulation and equivalence pass on the
  same netlist. No own check proves the netlist against the RTL in the
  check's place.
- Throughput: 805 out and in, 939 atomics in the testbench's `workload`
  on the mended RTL (801, 801 and 939 on the frozen RTL), on the pacing
  that the workloads table gives; with both peers sending at once
  (`overlap`), 923 to 986 out and 692 to 747 in over seeds 1 to 60
  (969 and 736 at seed 1), set by how many write acks leave in TC1
  flits of their own rather than riding. Four proposals were written and reviewed (RC, TP, TR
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
- The output-port hold step of global route (`flow/route.tcl`) does not
  run: its variables moved into `port_hold.tcl`'s procedure, and it logs
  the error and goes on (every global route of r31, r32 and r33). None
  of them had an output port missing hold at global route.
- Release 1.0 is not made: no whole sign-off run is SIGNOFF PASS,
  and no `make signoff` from a clean checkout has run. From an empty
  folder it takes about 4 h to GDS at eight threads (r29: 1 h 40 min to
  global route; r33: tree stage 39 min, global route 38 min, detailed
  routing 1 h 35 min; in its probe, ECO stage 26 min and finish 9 min) and 68 min for the sign-off run, with our own checks (about
  8 min, and `check-clocks`) after it, more than a session here.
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
| `make cts`, `make route`, `make eco`, `make finish` | clock trees, routing, the ECO stage on the routed database, and fill with GDS. Detailed routing runs at `ROUTE_CORES` (8) threads and needs about 48 GB: on a 47 GB machine give it swap and run nothing beside it (run r20's was killed for memory next to a sign-off run, and run r24's next to a CI rehearsal). The ECO stage keeps every wire: it sets non-default rules to the layers' widths, swaps threshold flavours for setup and for slew, hold cells on paths that still miss setup included, and rebuilds the port routes that `ECO_PORT_ROUTES` names (none on the present layout; r26's ECO at `b5333d7` names `ring_out_data[5]`, r26 record). Its routed part (`ECO_ROUTE=1`) buffers, repairs and moves far leaf clock gates on the routed database and routes the changed nets in a scratch copy that holds every other net as special wires (about 15 GB); it is off, since run r27's routes gave three shorts and 49 missing wires at sign-off's LVS (r27 record) |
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
