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

![routed block of run r23, cells coloured by unit](runs/r23_floorplan.png)

**Status: not signed off.** The last whole sign-off run is that of run
r22 (`signoff run --record` on r22's final database, sign-off
configuration and constraints of `b0116e9`), the second layout of the
frozen RTL (`bd02fdb`), built by `make finish` from an empty build folder
(flow of `e9bc6ec`). It passed 22 checks, among them DRC, LVS, IR drop,
crossings, equivalence, gate-level simulation and power. Open there:
setup -42.4 ps at SS in `func` and `capture` (281 endpoints, atomic unit
result and link parser tables), hold -14.6 ps at FF at 57 scan-in pins
inside the link domain, slew over 320 ps at the leaf clock gates' shared
enable nets and four scan ports without a buffer, clock-pin slew at TT
(64.0 ps at 15 pins), the rtl check (11,923 registers unproved) and the
throughput goals (801, 801 and 939 against 1000; two attempts at the
two-peer rate reviewed and found short).

Run r23 (`b0116e9`, same RTL) reads the constraints after the
parasitics in the tree stage, repairs slew there before timing and
keeps memory read registers as named flops in synthesis (`-nordff`). It routed with
no violation, and the routed ECO of `92b87bd` (threshold-voltage swaps
that keep every wire) made 8 swaps. The flow's final report on it, with
extracted parasitics at both corners, meets setup (+5.68 ps; -12.25 ps
before the swaps, r22 -42.45 ps). Sign-off's slack check on r23 passes 59
of 60 items: setup is met in every mode (+4.3 ps at SS) and hold in
`func` and `capture`, and one shift-mode port path misses hold by 9.0 ps
(`tgt_awuser[0]`). Its electrical check finds one FIFO read select over
the slew limit (279 pins) and four scan ports without a buffer. No whole
sign-off run was made on r23. The full ECO with buffers met timing on r22 at extracted parasitics,
but its detailed route runs as a full route of the block, so it stays off
(r22 record).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Whole sign-off run (`signoff run --record`) | SIGNOFF PASS | r22: SIGNOFF OPEN; 22 pass, crossings among them; open: slack, electrical, clocks, rtl, goals (r21: 22 pass, crossings failed on stale names) | r22 whole run, database of `e9bc6ec`, sign-off of `b0116e9`, RTL `bd02fdb` |
| Setup after routing (`signoff` slack, SS) | met in every mode | r23: met, +4.3 ps at SS (sign-off's slack check alone; flow's final report +5.68 ps after the threshold-voltage ECO, -12.25 ps before it). r22 whole run: -42.4 ps in `func` and `capture` at 281 endpoints | r23, `92b87bd` ECO, `signoff --only slack`; r22 whole run |
| Hold after routing (`signoff` slack) | met in every mode and corner | r23: met in `func` and `capture`; -9.0 ps in `shift` at FF at one port path (`tgt_awuser[0]` to the AW buffer). r22 whole run: -14.6 ps at FF at 57 scan-in hops | r23, `signoff --only slack`; r22 whole run |
| Setup and hold at global route, merged constraints, both corners | met | r23: setup +2.66 ps, hold -8.41 ps (an AXI input port into the AW buffer), no overflow (27.65%); r22: setup -31.3 ps (TNS -3.53 ns), hold +14.8 ps, no overflow (27.6%) | r23, `b0116e9`; r22 |
| Slew and port buffers (`signoff` electrical) | within Liberty's and the SDC's limits | 147 pins over 320 ps at SS (leaf clock gates' ENA on shared enable nets, 343 ps), 18 at TT, 77 at FF; 4 scan ports without a buffer; r21: 266 pins at SS | r22 whole run |
| Clock trees (`signoff` clocks) | a tree at every register, clock slew, port registers within 5% or 30 ps of their mean | 24 of 27 items: every register on a tree, port registers within bounds; clock-pin slew 64.0 ps at TT at 15 pins (against 60); r21: 83.4 ps at 61 pins | r22 whole run |
| Skew and insertion, fast domains (`make check-clocks`) | 80 ps and 350 ps in every mode | skew within 80 ps everywhere (76.4 ps `clk_lnk`, 49.2 ps `clk_fab` at SS); insertion met in `func` (332.6, 319.6 ps at SS) and at FF in every mode, missed at SS in `capture` (383.1, 370.3 ps) and `shift` (496.4, 484.5 ps) | r21, extracted |
| Static IR drop (`signoff` ir) | 3% per rail | 2.97% VDD (20.8 mV), 2.72% VSS (19.0 mV), at the workload's power (115.2 mW) with the bump sources; estimates, typical-only SRAM power. Passes with almost no margin; r21: 1.96% at 105.2 mW | r22 whole run |
| Detailed routing | no violation | 0 violations (r23: 1,767,919 vias, 2 h 2 min at eight threads, 47.8 GB at its peak with swap; r22: 1,765,019 vias, 2 h 9 min, 49.0 GB with 13 GB in swap) | r23, `b0116e9`; r22 |
| DRC, LVS (`signoff`) | no class of error beyond a stock block's | pass (149 of 744 windows; LVS traces metal to the cells' pins) | r22 whole run |
| Final netlist against the RTL (`signoff` rtl) | proved, or matched over random runs | fails: outputs match; 11,923 of 35,539 registers and 56 macro inputs unproved, 83 netlist flops without a partner. The synthesis-removed head bits among the unpaired RTL registers are constants or unread (traced) | r22 whole run |
| Gate-level bench and equivalence (`signoff` gatesim, equiv) | pass | pass on r22's final netlist | r22 whole run |
| Size (`signoff` size) | at most 266,000 cells (twice the corrected plan of about 133,000) | 125,889 cells in r22's final netlist (sign-off's count, as in r21); 136,719 at synthesis. The requirements estimate about 48,000: the header FIFOs, parse state, request record and atomic table are flops | r22 whole run |
| Outline (`die_area_um2`) | at most 69,891 um2 | 302.40 x 231.12 um bounding box (69,891 um2), fixed in `flow/floorplan.tcl` | r21 |
| Starting utilization | 54% over the L-shaped core, scan flops included | 54.2% over 50,132 um2 of rows | r21 |
| SLVT share (`make check-slvt`) | at most 35% of cells | 7.4% of 171,046 (r22 and r21: 7.6%) | r23 |
| Scan chains | 16, each inside one clock domain, each ending on a flop that reset sets | 16 over 35,234 flops (6 link, 9 fabric, 1 ring), 1,154 to 3,112 long: fabric chain 14 holds 3,112 and chain 13 1,272, because none of the last 3,111 flops in the fabric's placement order is one that reset sets (r22 record); r21: 7 link, 8 fabric | r22 |
| Four-state simulation (`make check-x`) | no control output unknown after reset | pass, 4 of 4 resets, on r23's and r22's final netlists | r23, r22 |
| Scan shift (`make check-scan`) | every chain shifts its pattern out unchanged | 16 of 16 chains on r23's final netlist (8 min) and r22's (10 min 40 s, 6,416 shifts) | r23, r22 |
| Clock controllers (`make check-occ`) | two full pulses per capture, none in shift, no runt | 14 of 14 checks on r23's and r22's final netlists (3 min) | r23, r22 |
| Hand-off views (`make views views-check`) | every view reads back against the netlist and the integration notes | pass on r21's final database | r21 |
| `bench_out_beats_per_kcycle` | at least 1000 | 801 | r22 whole run (bench) |
| `bench_in_beats_per_kcycle` | at least 1000 | 801 | r22 whole run (bench) |
| `bench_atomic_issues_per_kcycle` | at least 1000 | 939 (775 before the six-entry W buffer) | r22 whole run (bench) |
| `bench_read_release_max_cycles` | at most 12 | 10 | r22 whole run (bench) |
| Testbench | every run passes | 12 of 12 runs of the CI list; of the directed runs for the later review, `five_headers` and `reset_open` pass, `strobed_rate` (530 against 750, traced to the packetizer's strobe reads) and `tc2_region` (936 against 1000) fail and are listed | r22 whole run; directed runs by `make sim` |
| Coverage | 90% of lines and branches | passes (99.7% of lines, 98.8% of branches on the RTL of `bd02fdb`) | r22 whole run |
| Mutants | 26 of 30, 14 of 20 | passes (3 survivors with reasons) | r22 whole run |
| CI (`.ci/run`, empty HOME) | passes within 180 min | passes in 23 min 13 s, with the even scan chains (link 2,391, fabric 2,188 to 2,189 flops) and the slew margin at placement; 20 min 57 s for `2570446` | rehearsal of `91390bd` |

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
- The RTL passes all twelve CI bench runs, coverage and the mutants check.
  RTL freeze is at `bd02fdb`, for the reasons in the plan's section
  Proposed changes to the frozen RTL (atomic W buffer, paired registers),
  and run r21 is its layout.
- One implementation SDC (`constraints/flow.sdc`) times func, capture and
  shift in every flow stage; with the port hold step at global route, r21
  meets hold in every mode at every corner after routing. Sign-off keeps
  its three mode SDCs.
- Routing with no violation, GDS, DRC, LVS, IR drop, crossings,
  equivalence and gate-level simulation on r22, and its whole sign-off run
  recorded.
- The outline is fixed at 302.40 x 231.12 um; every scan chain ends on a
  flop that reset sets; our four-state, scan shift and controller checks
  pass on r22's final netlist, and the SLVT and floorplan checks on r21's
  database.
- Hand-off views: `make views` writes them and `make views-check` reads
  each one back (r21: pass). The hand-off GDS leaves out the merge's
  placement-blockage layer over the notch, and the Liberty models carry
  their supplies as `pg_pin`.
- CI (`.ci/run`, `make ci`) runs the function checks beside the flow to
  placement: 23 min 13 s in the rehearsal of `91390bd` with an empty HOME,
  every check kept.
- Our own checks each fail on their bad inputs (`make check-selftest`),
  and `make signoff` runs them after the sign-off command.

Open (each is listed in `signoff/pending` with its figure):

- Setup: -42.4 ps at SS at 281 endpoints in r22's whole run (atomic unit
  result behind a 55-load buffer's far wire, link parser tables). In r23
  the flow's final report meets setup (+5.68 ps) after 8 threshold-voltage
  swaps (-12.25 ps before), with the constraints read after the
  parasitics in the tree stage. No whole sign-off run has been made on
  r23.
- Hold: -9.0 ps in `shift` at FF at one port path in r23 (sign-off's
  slack check); r22 missed by 14.6 ps at FF at 57 scan-in hops from a
  synchronizer's last flop into TC2 header FIFO storage on another leaf of
  the link tree (spread 101.3 ps, 71.9 ps in r23). The storage flops' leaf gates (ICGx8DC, 6.39 fF at CLK against
  the 2.53 fF leaf buffer the tree was built for) overload the last tree
  buffers (r22: 27 gates on one BUFx24, 75 ps of slew at FF), so those
  flops are clocked about 95 ps after the synchronizer (r23 record). The ECO's hold buffers
  fix it at extracted parasitics, but their detailed route runs as a full
  route of the block.
- Slew: in r23 one FIFO read select over the limit (279 pins, 366 ps at
  SS); r22's leaf gate enable nets are repaired at the tree stage
  (`b0116e9`). Slew repair aims 20% under the limit from the next run
  (`91390bd`). Four scan ports without a buffer need the full ECO.
- Clock trees: clock-pin slew 64 ps at TT at 15 pins (r22); insertion at
  SS in `capture` (383 ps) and `shift` (496 ps) against 350 (r21's
  `make check-clocks`, not yet run on r22).
- IR drop passes with almost no margin (2.97% of 3% on VDD in r22, 1.96%
  in r21). The worst point lies at (108.8, 128.3) um, where a row
  segment ends beside a macro under a link-tree buffer; why it rose from
  r21 is not yet traced, and r23 has not been through the IR check.
- The rtl check: 11,923 registers unproved in r22, behind 105 RTL
  registers and 83 netlist flops without a partner. The synthesis-removed
  head bits among them are constants of every header written or never
  read, so the netlist is right there; `-nordff` (`fcc95ed`, run r23)
  removes the unnamed copies of memory read registers.
- Throughput: 801 out and in, 939 atomics. Two attempts at the two-peer
  rate were reviewed and found short (RC-1, RC-2 for the first; TP-1 to
  TP-11 for the second, which reached 1000 only against a faster peer than
  one built like this block), so neither was written. `strobed_rate` (530,
  needs a strobe read port of its own) and `tc2_region` (936) fail.
- `make signoff` runs the four-state and scan checks on Icarus 13 from
  `/usr/local/bin`. Debian's Icarus 12, which `.ci/run` would install on a
  machine without one, fails them on its warnings, so they need Icarus 13.
- Release 1.0 is not made: no database is timing-clean, and no `make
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
| `make model` | checks the two Murphi models (outside CI, about three minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make cts`, `make route`, `make eco`, `make finish` | clock trees, routing, the ECO stage on the routed database, and fill with GDS. Detailed routing runs at `ROUTE_CORES` (8) threads and needs about 48 GB: on a 47 GB machine give it swap and run nothing beside it (run r20's was killed for memory next to a sign-off run). The ECO's timing session and its routing run only with `ECO_TIMING=1`; on r21 the edits are small (57 cells, 97 nets) and their routing has not run yet (r21 record) |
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
