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
SS), and these registers take ``clk_scan`` at about 610 ps, through the
200 um fabric feed and a slow branch of the fabric tree (69.5 ps of wire
and 208.8 ps of slew at the input of ``clkbuf_1_0_0_clk_fab_tree``, a
probe at SS on the tree stage's database). A hold miss of 131.8 ps at SS on
``u_aw_buffer.tail[1]`` from ``tgt_awuser[0]`` is the largest. The tree
stage pads it with HB4 cells, global route's repair and the port hold step
add BUFx2 chains, and the functional setup of the same paths then fails.

Against r25 the placement moved the AXI target from the top left corner,
under the left half of the ``tgt_`` pins, to the top middle at their right
end, next to the fabric controller (picture, against r25's), and the fabric tree's spread grew from 67 to
90 ps. In r25 the port registers sat near the mean, so no port needed
padding. The mends add only a few hundred cells, so the move is the
placer's response to a changed netlist, not a larger design.

.. image:: r29_global_route.png

What follows
------------

The route was not started, since setup at global route misses by far more
than an ECO can mend. The next layout must hold the AXI target's port
registers near the clock's mean arrival in ``shift`` (sign-off's clocks
check also holds port registers to 5% or 30 ps of their mean), either by
keeping the unit under its pins at placement or by giving the tree a
latency target for those registers; and the port hold step must count the
hold cells that the tree stage already put on a path before it adds more.

Not run: detailed routing, the ECO stage, finish, sign-off and our own
checks on the final database, on the mended RTL. The delivered database
stays r26, of the RTL of ``bd02fdb``.
