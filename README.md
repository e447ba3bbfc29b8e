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

![placed layout](runs/r04_placement.png)

**Status: trial netlist, not signed off.** The block is placed on its
L-shaped floorplan at the real clocks. It is far larger than planned and
misses placed timing. All twelve testbench runs pass on the RTL, but the
throughput figures fall short and no mutant has been drawn. The sign-off
command has not been run on a routed database yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup, `clk_lnk` (SS, 5% OCV, 25 ps) | within about 5% of 888.9 ps, then met at sign-off | -214.0 ps (-24.1%) | r04, `407ec92` |
| Placed setup, `clk_fab` (SS, 5% OCV, 30 ps) | within about 5% of 1000 ps, then met at sign-off | -107.5 ps (-10.7%) | r04, `407ec92` |
| Placed setup, `clk_ring` | met | +1633 ps | r04, `407ec92` |
| Hold at FF, 8 ps | met | not checked | none |
| Size | about 48,000 placed cells (ceiling 96,000) | 183,915 cells at synthesis | r04, `407ec92` |
| SLVT share | at most 35% of cells | 10.4% at synthesis | r02, `4bfa166` |
| Starting utilization | 54% over the L-shaped core | 53.5% | r04, `407ec92` |
| Skew and insertion, fast domains | 80 ps and 350 ps in every mode | no clock tree yet | none |
| Static IR drop | 3% per rail | not run | none |
| `bench_out_beats_per_kcycle` | at least 1000 | 508 | testbench workload, `364295b` |
| `bench_in_beats_per_kcycle` | at least 1000 | 984 | testbench workload, `364295b` |
| `bench_atomic_issues_per_kcycle` | at least 1000 | 775 | testbench workload, `364295b` |
| `bench_read_release_max_cycles` | at most 12 | 9 | testbench workload, `364295b` |
| Testbench | every run passes | 12 of 12 runs pass on the RTL | `signoff` bench, `364295b` |
| Coverage | 90% of lines and branches | 99.5% lines, 98.1% branches | `signoff` coverage, `364295b` |
| Mutants | 26 of 30, 14 of 20 | not drawn: the runs fail on the RTL as Yosys reads it | `signoff` mutants, `364295b` |

Placed figures are at the slow corner with ideal clocks and estimated
parasitics, and rest on the typical-only SRAM view, so they are estimates.

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), plan, integration notes and
  review table, with both plan reviews entered.
- Both Murphi models pass (`make model`): the message protocol and the
  atomic pipeline. Their counterexamples are cases of the testbench.
- The full RTL, at `ATOMIC_LANES` = 4, passes all twelve testbench runs with
  99.5% line and 98.1% branch coverage.
- The flow reaches detailed placement on the L-shaped floorplan at the real
  clocks. Early sign-off passes `sdc` and `constrained` in all three modes,
  and our floorplan check holds pins, notch, macros, controllers and layers.

Open (each is listed in `signoff/pending` with its figure):

- Size: 183,915 cells against about 48,000. The flop FIFOs, per-stream
  parse state and the atomic table dominate (runs r01, r02).
- Placed timing: -214 ps on `clk_lnk` and -108 ps on `clk_fab` (run r04).
  Registered FIFO head entries removed the worst path family in a trial
  (run r03), which is not merged yet.
- Throughput: the outbound figure is 508 and the atomic issue figure 775,
  not yet diagnosed.
- Mutants: every run fails on the RTL as Yosys reads it, because the
  packetizer's first header beat differs there from the RTL simulation (a
  write header is lost from slot 1). The synthesized netlist may therefore
  not behave as the RTL does. The cause is not yet found; the testbench was
  made to drive and sample 50 ps away from the clock edges, which ruled
  out a race on its side.
- Scan insertion, clock trees, routing, GDS, the hand-off views and the full
  sign-off run have not been done. The block is not signed off.
- The flow builds the design with `ATOMIC_LANES` = 4, which the requirements
  allow after trial synthesis, so atomic lane throughput is half the
  planned figure (500 full eight-lane atomics per 1000 cycles).

## Building

The project needs the installed tools only: `signoff` (the sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, and `rumur` for the protocol models
(installed by `make model`).

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design and testbench, the flow through global placement, early sign-off of the placed database and the floorplan check |
| `make sim TEST=workload` | builds the testbench with Verilator and runs one test |
| `make model` | checks the two Murphi models (outside CI, about three minutes) |
| `make place` | synthesis, floorplan, power grid and placement in `build/flow` |
| `make signoff` | the whole sign-off run |

CI runs `.ci/run`, which calls `make ci`.

## Documents

- `doc/plan.rst`: the plan, with the units, memories, clocking and budgets
- `doc/interface.rst`: ports, link message format, ring registers, ordering
  and resets
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: review findings and where each is covered
- `doc/models.rst`: the Murphi models
- `runs/`: the run table and a record of each run that decided something
