r31: port hold chains at the tree stage, split tree nets, chain trim at global route
====================================================================================

Run r31 is the second layout of the RTL of ``896e8b3`` (the seven function
mends), from r29's placement: the placement stage's inputs did not change,
so ``make`` took synthesis to placement as up to date. It works on the
fault that r29 left at global route: the AXI target's skid-buffer
registers in the top left corner miss hold at their input ports, and the
cells that pad those inputs then break their functional setup.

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

What follows
------------

Detailed routing was not started: setup at global route still misses by
33 ps, and a session cannot hold detailed routing (2 h 25 min in r25,
with swap) beside the ECO stage, finish and sign-off. The next steps, in
order of what they would gain:

- Detailed routing from that global route, the ECO stage, finish and
  sign-off.
- The skid buffers' capture clock: moving it earlier gains hold one for
  one against setup, where padding costs two to three times its hold gain
  in setup. A tree buffer moved up above the worst port misses (trial
  cts_ports 2) loaded the level-3 nets; a separate branch from a higher
  level, with its own buffer, would not.
- The tree stage's repair and the port hold step should count the same
  cells: in D2 the repair finished the port step's chains with HB4 cells.

Not run: detailed routing, the ECO stage, finish, sign-off. The delivered
database stays r26.
