r29: first layout of the mended RTL, to global route
=====================================================

Run r29 is the first layout of the RTL of ``896e8b3``, which mends the
seven function faults of the interface review: stale response tails after
a fabric reset, inbound record and credit accounting, atomic R beats
inside read bursts, beats on ``lnk_rx_`` in the first link cycles after a
link reset, the limits after a ring reset alone, and the packetizer's idle
cycle at a change of peer. ``make global-route NUM_CORES=8`` ran from an
empty build folder at ``e7d2fd9`` (flow of ``972b082``); the tree stage
and everything after it ran at ``6da924c``, which puts the ``clk_scan``
feed rule at the layers' own widths from the start (the rule that
``ee69184`` proposed), so that the new route needs no width fix in the ECO
stage. Detailed routing was not started: a session here cannot hold it
(2 h 25 min in r25) together with the ECO stage, finish and sign-off.

Stage times at eight threads: synthesis 199 s, floorplan 61 s, global
placement 440 s, placement 187 s, trees 2,241 s, global route 2,869 s.

Results
-------

Synthesis gives 136,411 cells (r25: 136,769). The floorplan check passes
on the placed database, with every scan chain traced from ``scan_in`` to
``scan_out``:

.. code-block:: text

   ok   16 scan chains from scan_in to scan_out over 35253 scan flops, each in one domain: 9 on clk_fab, 6 on clk_lnk, 1 on clk_ring
   PASSED floorplan checks on .../3_place.odb

Placement's repair started at -114.4 ps on ``u_link.u_packetizer.pop_peer``
(the packetizer's new register) and ended at +0.42 ps. The tree stage ended
at setup -9.81 ps and hold -111.29 ps, with 346 hold buffers and a warning
that hold could not be repaired within its margin. Global route has no
overflow, but its timing is worse than r25's:

.. code-block:: text

   Total          6978609       1910827           27.38%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 33 hold buffers.
   port hold: 128 buffers
   port hold: 0 buffers at output ports
   worst slack max -56.68
   worst slack min -13.52
   tns max -346.08

.. list-table:: At global route, both corners, estimated parasitics
   :header-rows: 1

   * - Figure
     - r25
     - r29
   * - Setup WNS (ps)
     - -4.54
     - -56.68 (``u_axi_target.u_ar_buffer.head[4]``)
   * - Hold WNS (ps)
     - +14.66
     - -13.52
   * - Port hold buffers
     - 0
     - 128
   * - Usage, overflow
     - 26.93%, 0
     - 27.38%, 0
   * - ``clk_fab`` flops at the tree stage, min / max / spread (ps)
     - 316.2 / 383.3 / 67.2
     - 329.6 / 420.0 / 90.4
   * - ``clk_lnk`` flops at the tree stage, min / max / spread (ps)
     - 307.4 / 371.8 / 64.4
     - 285.1 / 368.7 / 83.6
   * - Cells, area (um2), without taps, ties and macros
     - 168,029, 26,570 (final)
     - 168,567, 26,566

Diagnosis
---------

Every setup miss is on the AXI target's port paths (``tgt_ar*`` and
``tgt_aw*`` into the skid buffers' ``head`` and ``tail`` registers), and so
are the hold misses that the tree stage left. The path to the worst
endpoint, at SS from the global route database:

.. code-block:: text

   500.0  875.9 v input external delay
   128.7 1007.2 v hold26235/Y (HB4xp67_ASAP7_75t_R)
    43.1 1051.4 v input2109/Y (BUFx2_ASAP7_75t_L)
   ...4 BUFx2 hold buffers...
    40.0 1254.0 v _149712_/Y (AO21x1_ASAP7_75t_R)
   107.8 1361.9 v hold26548/Y (HB4xp67_ASAP7_75t_R)
                -56.7   slack (VIOLATED)

About 400 ps of hold cells sit on a port path whose functional budget is
half the period. They come from ``shift``: there the inputs are timed
against ``clk_scan`` at its mean arrival over all registers (458.8 ps at
SS in this probe), and the AXI target's skid-buffer registers take
``clk_scan`` at up to about 610 ps. A hold miss of 131.8 ps at SS on
``u_aw_buffer.tail[1]`` from ``tgt_awuser[0]`` is the largest. The tree
stage pads such paths with HB4 cells, global route's repair and the port
hold step add BUFx2 chains, and the functional setup of the same paths
then fails.

No padding can mend the ``head`` registers. On the tree stage's database
before its repair, both corners, the 242 skid-buffer ``D`` pins read:

.. list-table:: AW and AR skid buffers before hold repair (ps)
   :header-rows: 1

   * - Registers
     - Setup at SS (``func``)
     - Hold at SS
     - Hold at FF
   * - ``tail``
     - +397 to +409
     - -107 to -123
     - -107 to -113
   * - ``head`` (worst)
     - -17 to -19
     - -26 to -46
     - -46 to -56

A path that misses setup and hold at once needs its clock moved. The 242
registers sit at (24.2, 224.9) um, in the top left corner under the
``tgt_`` pins, as in r25. The fabric tree's root buffer stands at the
fabric controller (155.5, 224.6) um and its first level at (120.3, 134.7)
um, with 208.8 ps of slew at that buffer's input, so the corner registers
are at the tree's late end. ``make check-clocks`` on the tree stage's
database against r25's:

.. list-table:: Insertion and skew at SS, tree stage, estimated parasitics (ps)
   :header-rows: 1

   * - Tree
     - ``func`` ``clk_lnk`` / ``clk_fab``
     - ``shift`` ``clk_lnk`` / ``clk_fab``
     - skew (``func``)
   * - r25
     - 313.1 / 323.3
     - 436.5 / 451.6
     - 60.3 / 61.0
   * - r29
     - 308.9 / 356.1
     - 432.3 / 484.4
     - 75.8 / 81.6

The link tree is as before, while the fabric tree came out 33 ps slower
and 20 ps wider on a placement that differs from r25's in its middle (the
rest of the AXI target moved from the top left corner to the top middle,
picture against r25's). The mends add only a few hundred cells, so the
change is the placer's and the tree's response to a changed netlist.

.. image:: r29_global_route.png

A register without a clock
--------------------------

Sign-off's rtl check, run on r29's global-route netlist in a scratch
configuration, proved all 1,036 outputs and found one register whose clock
differs from the RTL: ``u_fabric.u_fab_remote.u_initiator.u_w.head[164]``.
Its clock net had no driver from the tree stage on. The first tree's
builder had hung it on the output of ``clkbuf_1_0__f__128526_`` beside
eight leaf buffers and a dummy load, and ``cts_gates.tcl`` took that
buffer for an upper one, put gate copies in place of the leaf buffers and
removed it. The ECO stage, which stops on any cell with an undriven input
other than a dummy load, would have found it after detailed routing.
``3874d68`` gives such a buffer a gate copy on its net too. A session of
the first tree on r29's placement with it:

.. code-block:: text

   CTS: 458 clock gates become 2898 leaf gates, 1264 cells removed, ...
   DBG after_rebuild clknet_1_0__leaf__128526_: driver _229564__leaf19:ICGx5_ASAP7_75t_SL, 2 loads: clkload1600 ... head[164]

and no clock net with a register and no driver (one in r29).

Tree trial r30
--------------

A trial from r29's placement gave every first-level branch more than
100 um from its root a BUFx24 at the wire's midpoint (the fabric tree's
``clkbuf_1_0_0``, 127 um, and the link tree's ``clkbuf_1_1_0``, 115 um).
It made the repeated halves earlier, not the AXI target's registers: at
the end of the tree stage the fabric flops spread 320.8 to 427.8 ps (107.0,
against r29's 90.4), setup -14.56 ps and hold -126.46 ps (r29: -9.81 and
-111.29). The run was stopped there and the change was not kept. On r29's
tree the two first-level wires of the fabric tree carry 70.7 and 27.4 ps
(SS, estimated); a repeater adds its own stage of about 25 ps to the long
one, which takes most of what halving the wire saves.

What follows
------------

The route was not started, since setup at global route misses by far more
than an ECO can mend. The next layout must bring the fabric tree back to
r25's insertion and skew, or give the AXI target's port registers an
earlier branch, so that their ``clk_scan`` arrival in ``shift`` lies near
the mean (sign-off's clocks check also holds registers on port paths to
5% or 30 ps of their mean). The slow first level of the fabric tree is the
first place to look. The port hold step should also count the hold cells
that the tree stage already put on a path before it adds more.

Not run: detailed routing, the ECO stage, finish, sign-off and our own
checks on the final database, on the mended RTL. The delivered database
stays r26, of the RTL of ``bd02fdb``.
