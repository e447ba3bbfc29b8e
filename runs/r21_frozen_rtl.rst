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

Own checks on the final database
--------------------------------

.. code-block:: text

   four_state: pass, 4 checks on .../6_final.v
   occ_pulses: pass, 14 checks on .../6_final.v
   scan_shift: pass, 16 chains on .../6_final.v
   cell_share: pass, SLVT share 7.6% is within 35%
   PASSED floorplan checks on .../3_place.odb   (starting utilization 54.2%)
   views_check: pass   (make views views-check on 6_final.odb)

``make check-clocks`` with sign-off's extracted parasitics (skew is the
spread of register clock arrivals in one domain, insertion the latest):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_lnk skew / insertion (ps)
     - clk_fab skew / insertion (ps)
     - Verdict
   * - func, SS
     - 76.4 / 332.6
     - 49.2 / 319.6
     - pass
   * - capture, SS
     - 76.4 / 383.1
     - 49.2 / 370.3
     - fails on insertion
   * - shift, SS
     - 76.4 / 496.4
     - 49.2 / 484.5
     - fails on insertion
   * - func, FF
     - 61.8 / 230.7
     - 42.4 / 217.6
     - pass
   * - capture, FF
     - 61.8 / 255.8
     - 42.4 / 242.6
     - pass
   * - shift, FF
     - 61.8 / 341.5
     - 42.4 / 329.2
     - pass

Skew is within 80 ps in every mode at both corners for the first time
(r18: 94 to 96 ps). Insertion misses 350 ps at SS in capture, by the pulse
gate and scan mux (about 50 ps), and in shift, by the clk_scan feed
(about 165 ps).

Sign-off
--------

The whole ``signoff run --record`` on r21's final database (1 h 29 min):

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, equiv, bench, coverage, lvs
   PASS  gatesim, macros, parasitics, corners, power, drc, mutants, ir, exceptions
   PASS  sdc, constrained, routing
   FAIL  crossings    13 of 15 items passed, 925 s
   OPEN  electrical   9 of 19 items passed, 1181 s
         fail slew/func/SS: 266 pins over; worst _153357_/A 0.3906 ns (at most 0.32)
         fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[15], scan_out[5], scan_out[6], scan_out[7]
   OPEN  slack        58 of 60 items passed, 1196 s
         fail setup/func/SS: -0.069036 ns (at least 0), u_cpl_fifo.rbin_low[1]$_SDFF_PP0_/QN to u_fabric.u_rob_release.cpl_tag[5]$_DFFE_PP_/D; 4 of 74750 endpoints miss, by 0.2016 ns in all
   OPEN  rtl          4 of 6 items passed, 2240 s
   PASS  ir           drop/VDD 1.9563 % (at most 3), 13.7 mV; drop/VSS 1.8661 %
   OPEN  clocks       24 of 27 items passed, 4666 s
         fail slew/func/TT: 83.413 ps (at most 60), u_fabric.u_fab_remote.u_atomic.entry_line[8][35]$_DFFE_PP_/CLK; 61 of 35258 pins over
   OPEN  goals        2 of 5 items passed (801, 801, 939 against 1000)
   figures: ... power_mw=105.24 period_ns=1 setup_slack_ns=-0.069036 hold_slack_ns=0.006126 ...
   SIGNOFF FAIL seamark_tl (not signed off): 22 passed; failed: crossings; open: rtl, slack, clocks, electrical, goals

Hold is met in every mode at every corner. The setup miss sits behind hold
cells, not a long path:

.. code-block:: text

   Startpoint: u_cpl_fifo.rbin_low[1]$_SDFF_PP0_ (clk_fab)
   Endpoint: u_fabric.u_rob_release.cpl_tag[5]$_DFFE_PP_ (clk_fab)
    116   95.3584    0.0763    0.0518    0.5246 ^ place24940/Y (BUFx12_ASAP7_75t_SL)
      1    0.7064    0.0753    0.2028    0.7275 v _153172_/Y (NOR2x1_ASAP7_75t_R)
      1    0.8857    0.0368    0.1109    0.8865 v hold40493/Y (HB4xp67_ASAP7_75t_R)
      1    0.9308    0.0376    0.1107    1.0389 v hold40494/Y (HB4xp67_ASAP7_75t_R)
      1    1.0518    0.0396    0.1142    1.1982 v hold40495/Y (HB4xp67_ASAP7_75t_R)
      1    0.7749    0.0350    0.1076    1.3464 v hold40496/Y (HB4xp67_ASAP7_75t_R)
                                       -0.0690   slack (VIOLATED)

The read select of the completion FIFO (``rbin_low``) drives 116 mux
inputs through one BUFx12, and the mux's output chain carries four hold
cells of 110 ps. Fabric-to-fabric hold is easy there (capture 43 ps before
launch), so the cells serve the mux's other inputs, the link-side storage
flops, in shift: both trees then carry clk_scan, and the flow's shift
exception at scan flops' D pins covers only the ring against the fast
domains. The same proof (``make check-scan-select``: with scan_en at 1 no
scan flop takes D) holds between the link and fabric trees, so the next
run extends the exception there, in ``constraints/flow.sdc`` and
``constraints/shift.sdc``, and the hold cells go. The 266 slew pins are
the two select nets themselves (391 ps at SS).

Crossings failed in the whole run because our sign-off configuration still
named the binary top-bit registers (``u_ack_fifo.rbin[4]`` and six more)
that the RTL of ``bd02fdb`` no longer has; with those names taken out
(``c2380fa``), ``signoff run --only crossings`` passes on the same database
(15 of 15).

The rtl check no longer sees a differing output. It leaves 11,851 of
35,536 registers unproved: 109 RTL registers (``u_oq_hdr2.g_head.head_second[62]``,
``oq_hdr_rdata[210]`` and others) and 86 netlist flops without a name
(``_230659_`` and others) have no partner, and the registers fed by them
start from free states.

Routed ECO, edits only
----------------------

The ECO's timing session ran on a copy of r21's routed database. Its first
start crashed in the timer (input delays with a second set of reference
pins, from the route stage's SDC and the merged SDC read on top), so the
session now starts with no SDC and reads the merged one once. The second
start delayed the ring's clk_scan feed (9 buffers, 194.5 ps), which the
merged constraints no longer need, and its hold pass with the flow's 15 ps
margin inserted 553 buffers for endpoints that met hold at sign-off. With
both removed, the edits are small:

.. code-block:: text

   ECO: 7 port buffers
   [INFO RSZ-0038] Inserted 28 buffers in 19 nets.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 20 instances: 0 up, 0 up match, 0 down, 20 VT
   [INFO RSZ-0033] No hold violations found.
   ECO: 97 nets to route again

Their detailed routing needs about 43 GB and did not run beside the sign-off
run, so it is not known yet whether they route clean; ``ECO_TIMING`` stays
0. (The session's count of "cells new, resized or moved", 8,552, also
counts every fixed cell, such as the taps, and overstates the change.)

Not done in this run: the ECO's routing, a sign-off of an ECO database, the
shift exception between the link and fabric trees, and the tree changes
above.
