r31: port hold chains at the tree stage, chain trim at global route, SLVT hold cells in the ECO stage
=====================================================================================================

Run r31 is the second layout of the RTL of ``896e8b3`` (the seven function
mends), from r29's placement: the placement stage's inputs did not change,
so ``make`` took synthesis to placement as up to date. It works on the
fault that r29 left at global route: the AXI target's skid-buffer
registers in the top left corner miss hold at their input ports, and the
cells that pad those inputs then break their functional setup. With the
chain trim at global route and SLVT hold cells in the ECO stage it meets
timing; it was then routed, finished and taken through whole sign-off
runs, and is the delivered database.

Everything ran at eight threads. Probes are OpenROAD sessions on the
stage's database with one corner's Liberty, the mode's own constraints
and parasitics estimated from placement (``set_wire_rc -clock -layer
M5``), as the tree stage times.

Where r29's misses come from
----------------------------

On r29's second-tree database (before the tree stage's repair), slow
corner:

.. list-table:: Clock arrival at registers, r29 second tree (ps)
   :header-rows: 1

   * - Mode, group
     - Registers
     - Mean
     - Latest
   * - ``func``, all ``clk_fab`` flops
     - 19,703
     - 334.0
     - 386.2
   * - ``func``, ``clk_fab`` registers on port paths
     - 3,405
     - 330.2
     - 369.4 (``u_ar_buffer.tail[19]`` at (9.0, 225.6) um)
   * - ``shift``, all flops (``clk_scan``)
     - 35,266
     - 446.1
     - 522.3
   * - ``shift``, registers on port paths
     - 4,620
     - 435.7
     - 505.6 (the same register)

The skid buffers hang 327 ps below the fabric root in the flow's merged
constraints: a 125 um first-level wire (33.8 ps, 103.6 ps of slew at the
far buffer) and a level-4 buffer with 16 tree loads (64 fF, 48.1 ps of slew
at its output, 75.2 ps and a 20.3 ps wire at the skid buffers' branch).
The hold check at ``u_ar_buffer.tail[19]`` from ``tgt_araddr[15]`` misses
by 80.1 ps in ``func`` (captured at 403.3 ps against a reference register
at 309.8 ps) and by 130.0 ps in ``shift`` (505.6 ps against a link
register at 362.3 ps). The heads share their D pin with an internal path
from the fabric reset synchronizer (+87.0 ps of setup before repair), and
r29's worst setup path carried two HB4 cells and four BUFx2 of padding,
one HB4 behind the head's input mux.

Trials
------

Each trial is named by a letter and ran from r29's placement; only D2
reached global route.

.. list-table:: Trials at the tree stage (slow and fast corner, estimated)
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - cts_ports
     - every tree buffer above port registers more than 20 ps after their
       clock's mean moves one level up (two rounds), tested on r29's second tree
     - 89 buffers moved; the upper nets took their wires, the fabric spread
       rose from 88.9 to 177.1 ps and ``tail[19]`` came later (410.5 ps
       against 403.3). Not kept.
   * - A
     - the input-port hold step (the global-route stage's, chains at the
       pin with the most setup slack) ahead of the tree stage's repair, for
       every port path within the hold margin, at 10 ps of hold and 30 ps of
       setup a BUFx2
     - 1,317 paths, 9,128 buffers; the repair then ran over 30 minutes and
       was stopped
   * - B
     - ``cts_split.tcl`` also cuts nets of eight or more tree buffers
     - 7 nets cut by 8 copies; fabric flops 330.6 to 410.8 ps (spread
       80.2, r29's tree 88.3), link 303.6 to 366.0 ps (62.4, against
       83.5); latest port register 27 ps after the fabric mean (35 on
       r29's tree), 50 ps after the mean in ``shift`` (61)
   * - C
     - A, only for paths whose endpoint cannot pay for the chain at its D
       pin, on r29's tree
     - 1,400 buffers; setup -34.80 ps (``u_aw_buffer.head[32]``: 11 BUFx2,
       400 ps at the slow corner, for a -93.6 ps miss counted at 10 ps a
       buffer), hold -106.38 ps
   * - D
     - B's tree and C's step
     - setup -40.66 ps, hold -95.10 ps
   * - D2
     - D with the chains grown over six rounds at the slow corner's gain
       (30 ps of hold, 40 ps of setup a BUFx2); C2 is the same on r29's tree
     - D2: 419 buffers, setup -31.35 ps, hold -91.53 ps, TNS -0.39 ns;
       C2: setup -47.59 ps, hold -107.56 ps, TNS -1.60 ns
   * - D3
     - D2, and chains also for every path missing by more than 40 ps and
       for paths already chained
     - 2,992 buffers, then 5,941 hold cells from the repair; setup
       -65.00 ps, hold -30.96 ps. Not kept.
   * - cts_ports 2
     - the tree buffer above each register whose input port misses hold
       by more than 40 ps moves one level up, tested on B's second tree
     - 19 buffers above 898 registers; fabric spread 80.2 to 117.4 ps,
       worst hold -95.61 ps with a new miss on a chain input of the
       inbound read stage (-76.58 ps). Not kept.

In D2 the worst setup path at the tree stage, ``tgt_awid[3]`` into
``u_aw_buffer.head[57]`` (-32.9 ps), carries four BUFx2 of the port step
and then two HB4 cells (120 and 115 ps) that the tree stage's timing repair
added on the same branch, 395 ps in all; its hold checks then keep +75.3
and +33.3 ps in ``func`` (slow, fast) and +210.0 and +66.4 ps in
``shift``. A padded head's binding check is functional hold at the fast
corner, not ``shift``.

Global route of D2
------------------

D2 is the committed tree stage (``47ead19``), and ``make global-route``
ran from it:

.. code-block:: text

   Total          6978612       1914353           27.43%             0 /  0 /  0
   port hold (global_route): 76 buffers, 0 paths left to timing repair
   worst slack max -66.26
   worst slack min 13.53
   tns max -575.13

Every setup miss is in the AXI target: the skid-buffer heads (-66.26 ps at
``u_ar_buffer.head[55]``) and ``aw_fail`` (-38.54 ps). The link domain
keeps +10.70 ps. Hold is met with 13.53 ps. On the global-route database,
``u_ar_buffer.head[55]``'s worst hold check keeps 38.2 ps (``func``, fast
corner; placement estimates), so its padding is larger than that check
needs, and a chain trim step followed.

Global route with the chain trim
--------------------------------

``route.tcl`` gained a step after the port hold step: on each path that
misses setup, the hold cell nearest the port goes while the hold check
through it keeps 10 ps at both corners after losing that cell's delay
(BUFx2 40 and 15 ps at the slow and fast corner, HB4 120 and 50). The first
version crashed in its first round (path objects read after a timing
query); a test of it on D2's global-route database with the slow corner
alone judged both corners by the fast corner's cost and took out HB4
cells whose slow-corner hold then missed (-1.94 ps); the second run read
each corner's hold slack but ``remove_buffers``
refused every cell (RSZ-0097, "not a buffer, functions as a feedthrough
port buffer, or is constrained") and the stage was stopped; the third moves
each cell's loads to its input net by hand (``43a5aed``). Tested on D2's
global-route database with placement estimates at both corners, it took
out seven cells and setup rose from -48.52 to -15.27 ps, hold unchanged.

``make global-route NUM_CORES=8`` at ``43a5aed`` from D2's tree stage
(2,300 s):

.. code-block:: text

   Total          6978612       1914353           27.43%             0 /  0 /  0
   port hold (global_route): 76 buffers, 0 paths left to timing repair
   chain trim: 17 hold cells removed
   worst slack max -33.29
   worst slack min 13.53
   tns max -131.91

.. list-table:: At global route, both corners, global-route parasitics
   :header-rows: 1

   * - Figure
     - r29
     - r31 (D2)
     - r31 with the chain trim
   * - Setup WNS (ps)
     - -56.68
     - -66.26 (``u_ar_buffer.head[55]``)
     - -33.29 (``u_ar_buffer.head[7]``)
   * - Setup TNS (ns)
     - -0.346
     - -0.575
     - -0.132
   * - Hold WNS (ps)
     - -13.52
     - +13.53
     - +13.53
   * - Usage, overflow
     - 27.38%, 0
     - 27.43%, 0
     - 27.43%, 0
   * - ``clk_fab`` flops min / max / spread (ps, slow)
     - 329.6 / 420.0 / 90.4 (tree stage)
     - 346.2 / 431.4 / 85.2
     - 346.2 / 431.4 / 85.2
   * - ``clk_lnk`` flops min / max / spread (ps, slow)
     - 285.1 / 368.7 / 83.6 (tree stage)
     - 312.3 / 390.8 / 78.4
     - 312.3 / 390.8 / 78.4

The four setup misses left are all in the AXI target's read skid buffer
(``head[7]`` -33.29, ``head[0]`` -21.28, ``head[55]`` -19.88 ps) and its
``ar_fail`` flag (-17.48 ps); the link domain keeps +10.70 ps. In its
second round the trim found nothing more it could take: it looks only at
the first hold cell on each path, and where that is an HB4 its fast-corner
cost (50 ps) exceeds what the check keeps, though a BUFx2 further along
would fit.

.. image:: r31_global_route.png

The placement is r29's, so the picture is too.

``2e8af70`` then made the trim try every hold cell on a failing path,
buffers first. On r31's global-route database (placement estimates, both
corners) it took out two more BUFx2 of the port step's chains, on the
paths to ``u_ar_buffer.head[7]`` and ``head[55]``, and setup rose from
-15.27 to +0.39 ps with hold unchanged. ``make global-route`` at
``2e8af70`` from D2's tree stage then met timing at global route:

.. code-block:: text

   Total          6978612       1914353           27.43%             0 /  0 /  0
   port hold (global_route): 76 buffers, 0 paths left to timing repair
   chain trim: 30 hold cells removed
   worst slack max 0.75
   worst slack min 13.53
   tns max 0.00

Detailed routing
----------------

``make route NUM_CORES=8`` at ``decbf96`` from the global route above
(detailed routing at eight threads, alone on the machine, with 16 GB of
swap): 6,097 s for the stage, 1 h 30 min of it in the router, whose peak
was 47.8 GB. No violation is left after the router's last iteration, and
the stage's DRC report is empty.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total number of vias = 1760306.
   [INFO DRT-0267] cpu time = 11:04:37, elapsed time = 01:29:50, memory = 44025.96 (MB), peak = 47818.85 (MB)
   route: 6097 s

ECO stage and finish
--------------------

The ECO stage at ``0e8bace`` (threshold swaps only, ``ECO_TIMING = swap``)
read the routed database with extracted parasitics at both corners:

.. code-block:: text

   ECO: 17 floating cells removed
   ECO: before the swaps
   worst slack max -13.21
   worst slack min 1.89
   tns max -76.83
   ECO: 6 cells swapped to a faster flavour, 15 other changes taken back
   ECO: after the swaps
   worst slack max -9.99
   ECO: port route: the V6 cuts of ring_out_data[5] at (144 51347) and (144 51472) are no jog; left as routed

All 26 setup misses were the AXI target's skid-buffer heads and one
AXI initiator register, as at global route. The swap move's 15 changes
that went back were hold cells on those paths taken for buffers of
another cell (HB4xp67 for BUFx4), which would need routing; the HB cells'
own faster flavours are barred from the flow (``*xp*`` in
``DONT_USE_CELLS``). Finish of that database (``make finish``) gave
-9.81 ps setup and +1.89 ps hold in the final report.

``aa4c6bd`` adds a step to ``eco_swap.tcl``: a hold cell on a path that
misses setup by 5 ps takes its SLVT flavour, which keeps its layout,
where the worst hold check at its output keeps 5 ps at both corners and
the endpoint gains; otherwise it goes back. It also leaves
``ECO_PORT_ROUTES`` empty, since r31's route of ``ring_out_data[5]``
has no jog. ``make finish NUM_CORES=8`` (ECO 540 s, finish 468 s):

.. code-block:: text

   ECO: 6 cells swapped to a faster flavour, 15 other changes taken back
   ECO: hold cell hold26633 to HB4xp67_ASAP7_75t_SL on the path to u_fabric.u_axi_target.u_ar_buffer.head[7]$_DFFE_PP_/D: setup +59.77 ps, hold 5.56 ps
   ECO: hold cell hold52434 to BUFx2_ASAP7_75t_SL on the path to u_fabric.u_axi_target.u_aw_buffer.head[31]$_DFFE_PP_/D: setup +18.51 ps, hold 43.44 ps
   ...
   ECO: 15 hold cells swapped to SLVT on setup misses
   ECO: 0 swaps taken back for hold
   ECO: after the swaps
   worst slack max 5.43
   worst slack min 1.89
   tns max 0.00
   ECO: 21 swaps made, 170172 routed nets kept

Eleven HB4 cells gained 48 to 62 ps each and four BUFx2 13 to 19 ps. The
closest hold check after a swap is 5.56 ps (``u_ar_buffer.head[7]``'s
chain); the block's worst hold, +1.89 ps, is elsewhere and did not move.
The final report (6_report, extracted parasitics, both corners): setup
+5.60 ps, hold +1.89 ps, TNS 0; 347,010 instances with 168,472 fill
cells.

.. image:: r31_routed.png

Sign-off
--------

The first whole sign-off run (``signoff run --record -j 8`` at
``aa4c6bd``, 4,064 s, beside our own checks and the hand-off views)
ended:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 873 s
           fail pending/*: nothing fails under the pending row seamark_tl:electrical: remove the row
   SIGNOFF FAIL seamark_tl (not signed off): 24 passed; failed: electrical; open: rtl, clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every electrical item passes on r31: the test-enable net that broke the
slew limit on r25 and r26 is within it, so the pending row for it went,
and the clocks, check-clocks, rtl and goals rows took r31's figures. The
second whole run, on the same database with that ``signoff/pending``
(``408209c``), is the recorded one (``signoff run --record -j 8``,
4,358 s, beside a CI rehearsal):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  bench        18 of 18 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 202 s
   PASS  lvs          7 of 7 items passed, 442 s
   PASS  crossings    15 of 15 items passed, 668 s
   PASS  macros       11 of 11 items passed, 774 s
   PASS  gatesim      24 of 24 items passed, 929 s
   PASS  parasitics   3 of 3 items passed, 1131 s
   PASS  electrical   19 of 19 items passed, 1131 s
   PASS  slack        60 of 60 items passed, 1135 s
   PASS  corners      14 of 14 items passed, 1135 s
   PASS  power        5 of 5 items passed, 1277 s
   PASS  drc          3 of 3 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 1598 s
   OPEN  rtl          4 of 6 items passed, 1749 s
   PASS  ir           2 of 2 items passed, 3772 s
   PASS  exceptions   3 of 3 items passed, 3785 s
   OPEN  clocks       24 of 27 items passed, 3786 s
   PASS  sdc          32 of 32 items passed, 3790 s
   PASS  constrained  26 of 26 items passed, 3792 s
   PASS  routing      6 of 6 items passed, 4358 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN seamark_tl (not signed off): 25 passed; open: rtl, clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: r31 against r26 at sign-off
   :header-rows: 1

   * - Figure
     - r26 (RTL of ``bd02fdb``)
     - r31 (mended RTL)
   * - Setup, worst mode at SS (ps)
     - +0.66
     - +5.58 (``capture``; ``func`` +7.34)
   * - Hold, worst at FF (ps)
     - +1.12
     - +1.90
   * - Slew over the limit
     - 59 pins at SS (341 ps)
     - none (worst 318.0 ps at FF against 320)
   * - Clock-pin slew at TT over 60 ps
     - 10 pins (65.8 ps)
     - 16 pins (67.26 ps)
   * - IR drop VDD / VSS
     - 2.00% / 1.93%
     - 2.15% / 1.92%
   * - Power (workload, TT)
     - 107.09 mW
     - 107.19 mW
   * - Cells (sign-off's count), cell area
     - 125,668, 26,570 um2
     - 125,835, 26,632 um2
   * - Wire
     - 1,093,700 um
     - 1,117,882 um, 1,760,306 vias

The clock-pin slew misses hang on six ICGx5 leaf gates that stand 16 to
34 um in x from their flops (a probe of sign-off's TT parasitics:
``_229340__leaf3`` at x 88.7 um for ``u_iq_hdr0.storage[15][50]`` to
``[53]`` at x 104.9 to 120.9 um; ``_229436__leaf6`` and
``_229437__leaf6`` at x 263.8 um for ``u_atomic.entry_new[4]`` and
``[5]`` at x 295 to 298 um), the same cause as r25's.

The rtl check reported 9,930 of 35,604 registers unmatched and 47
undecided behind 85 RTL and 30 netlist registers without a partner (r29's
global-route netlist: 3,838 behind 76 and 21), and ``pend_valid`` as
differing, whose three bits stand unpaired under the same names on both
sides. Every output is proved, and gatesim and equiv pass on the same
netlist. Why the unmatched count grew from r29's global-route netlist to
r31's final one was not traced.

Our own checks on r31's final netlist and database (the ``make signoff``
list, run beside the sign-off run with its arguments):
``check-occ`` 14 of 14, ``check-x`` 4 of 4, ``check-scan`` 16 of 16
chains (35,253 flops), ``check-scan-select``, ``check-slvt`` (7.5% SLVT)
and ``check-floorplan`` pass; ``check-clocks`` fails as its pending row
says:

.. code-block:: text

   clock_skew: FAIL clk_lnk on clk_scan in shift at slow: insertion 434.6 ps is above 350 ps
   clock_skew: FAIL clk_fab on clk_scan in shift at slow: insertion 453.6 ps is above 350 ps
   clock_skew: FAIL clk_fab on clk_fab in capture at slow: insertion 370.5 ps is above 350 ps

``func`` at SS (317.2 and 340.1 ps) and every mode at FF meet 350 ps;
skew is 75.8 ps (``clk_lnk``) and 71.8 ps (``clk_fab``). ``make views
views-check`` passes on r31's final database.


What follows
------------

r31 is the delivered database. Not signed off: clock-pin slew at TT,
the rtl check's ``tool:`` row and the throughput goals stay open, and
``check-clocks`` misses insertion in ``shift`` and, for ``clk_fab``, in
``capture``. The next steps, in order of what they would gain:

- Leaf clock gates at their loads' centre before routing, for the
  clock-pin slew at TT (r27 moved them on a routed database and broke
  DRC and LVS).
- The skid buffers' capture clock: moving it earlier gains hold one for
  one against setup, where padding costs two to three times its hold gain
  in setup. A tree buffer moved up above the worst port misses (trial
  cts_ports 2) loaded the level-3 nets; a separate branch from a higher
  level, with its own buffer, would not. It would also take the SLVT hold
  cells of the ECO stage out of the closest hold checks (5.56 ps).
- The tree stage's repair and the port hold step should count the same
  cells: in D2 the repair finished the port step's chains with HB4 cells.

