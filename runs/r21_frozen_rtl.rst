r21: first layout of the frozen RTL
===================================

Run r21 is ``make finish NUM_CORES=8`` from an empty build folder at
``e819752``: the RTL of ``bd02fdb`` (six-entry W buffer, paired registers
and constant header bits removed), the merged constraints and the trees
of r20, and a new step at the end of global routing that puts buffer
chains ahead of register inputs whose hold from an input port the repair
leaves. The same step for output ports (``4cf1fbd``) was added to
``flow/route.tcl`` while the global route ran and before the session read
the file; it found no output within the margin, so the global route is
that of ``4cf1fbd``. Stage times at eight threads: synthesis 195 s,
floorplan 71 s, global placement 503 s, placement 241 s, trees 40 min
(25 of them in hold repair), global routing 42 min.

Synthesis and placement
-----------------------

136,719 cells at synthesis (132,981 for the RTL of ``f445fee``), 35,234
scan flops in 16 chains (7 link, 8 fabric, 1 ring), starting utilization
54.2% over 50,132 um2 of rows against the 54% that sized the outline.

Hold at the ports
-----------------

In r20 the repair at the tree and at global route stopped (RSZ-0064) on
two AXI inputs into the read buffer's tail pointer in shift, whose
registers hang on a late leaf of the fabric tree. A probe of r20's global
route showed why: the input's shift budget counts from the mean clk_scan
arrival over every domain (283 ps), while the tail register's clock came at
350 ps, behind a level-7 buffer with 26 loads (76 fF) and a leaf clock gate
with 40 ps of delay.

.. code-block:: text

   Startpoint: tgt_arlen[2] (input port clocked by clk_scan)
   Endpoint: u_fabric.u_axi_target.u_ar_buffer.tail[3]$_DFFE_PP_
       309.16 ^ clkbuf_7_42__f_clk_fab_tree/Y (BUFx24_ASAP7_75t_SL)   26 loads, 76.41 fF
       348.89 ^ _225384__leaf2/GCLK (ICGx4_ASAP7_75t_SL)
   -18.56   slack (VIOLATED)

The repair tried 640 moves on it without gain. The new step in
``flow/route.tcl`` reads the hold paths within the margin that start at an
input port, and puts a chain of BUFx2 cells ahead of each endpoint, one per
10 ps missed, where the endpoint's setup slack leaves 30 ps a cell. On
r20's global route it took hold from -18.56 to +5.65 ps with 11 buffers,
setup unchanged (-7.40 ps). In r21 the repair itself reached the margin at
every endpoint but one, which got one buffer:

.. code-block:: text

   port hold: u_fabric.u_axi_target.u_w_buffer.head[126]$_DFFE_PP_/D from tgt_wdata[126] at 14.22 ps, 1 buffers
   port hold: 0 buffers at output ports
   worst slack max -23.19
   worst slack min 15.00

Clock trees
-----------

The trees are built as in r20, but the link tree came out wider. Flop
arrivals at the slow corner (the fast clocks through the pulse gate, as in
capture):

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_fab spread (ps)
     - clk_lnk spread (ps)
     - clk_fab mean (ps)
     - clk_lnk mean (ps)
   * - r20, global route
     - 69.2
     - 74.2
     - 386.9
     - 394.0
   * - r21, second tree
     - 62.4
     - 86.2
     - 376.5
     - 384.1
   * - r21, global route
     - 65.5
     - 96.2
     - 397.4
     - 398.4

A probe of r21's second tree (placement estimate, slow corner) grouped the
flops by their leaf driver. Two causes add up:

- The leaf stage itself spreads from 15 to 50 ps. A leaf clock gate
  (ICGx4) with 8 to 15 flops takes 35 to 48 ps, a leaf BUFx16f with as
  many 22 to 25 ps. The tree builder balances to the gate's clock pin and
  does not see the gate's own delay.
- Upstream, the clock reaches the leaf drivers of clk_lnk between 320 and
  396 ps (the level-7 buffers' inputs between 295 and 360 ps). The latest
  hang on four level-7 buffers (clkbuf_7_114, 120, 121 and 124) with 7 to
  11 loads each.

.. code-block:: text

   clk_lnk  mean  344.5 n   9 BUFx16f_ASAP7_75t_SL   in  324.2 parent clkbuf_7_90__f_clk_lnk_tree  fan  5 in 296.9
   clk_lnk  mean  430.3 n  14 ICGx4_ASAP7_75t_SL     in  394.5 parent clkbuf_7_124__f_clk_lnk_tree fan  7 in 358.0

The next tree run should size or split the leaf gates so that their delay
matches a leaf buffer's, and balance the level-7 inputs of each tree.

Global route
------------

No overflow (27.0% of the routing resources). The repair at global route
brought setup to +6.3 ps with its 15 ps margin, and its hold pass then
added 754 buffers and left one link-side endpoint behind:

.. code-block:: text

   [INFO RSZ-0046] Found 697 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 754 hold buffers.
   u_oq_hdr1.g_head.head_second[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1290.70 1313.89  -23.19 (VIOLATED)
   worst slack max -23.19
   worst slack min 15.00
   tns max -23.19

Hold met its 15 ps margin at every endpoint of every mode at both corners,
the scan ports and ring outputs included; r20 ended there at -18.56 ps.

Detailed routing and finish
---------------------------

Detailed routing at eight threads, alone on the machine: 57,555, 6,743,
4,866, 163, 10 and then no violations, 1,098,221 um of wire and 1,746,960
vias, 1 h 40 min, 48.9 GB at its peak (9 GB of it in swap). The eco stage
removed 17 floating clock-tree dummy loads and measured the ring's lag in
shift (ring registers 253.0 ps, the others 490.4 ps at the slow corner),
and the finish stage wrote the GDS. The flow's final report (extracted
parasitics, both corners):

.. code-block:: text

   u_fabric.u_rob_release.cpl_tag[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1333.12 1402.16  -69.04 (VIOLATED)
   u_fabric.u_rob_release.cpl_tag[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1332.97 1401.51  -68.54 (VIOLATED)
   u_fabric.u_rob_release.cpl_tag[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1332.32 1384.62  -52.30 (VIOLATED)
   u_oq_hdr1.g_head.head_second[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1255.17 1266.87  -11.69 (VIOLATED)
   worst slack max -69.04
   worst slack min 9.11
   tns max -201.57

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_fab spread (ps)
     - clk_lnk spread (ps)
     - clk_fab mean (ps)
     - clk_lnk mean (ps)
   * - r21, final (extracted)
     - 52.5
     - 83.2
     - 371.2
     - 371.7

.. image:: r21_floorplan.png
