r19: rebuilt by make with the denser top grid; ECO stage for timing
====================================================================

Run r19 is ``make finish FLOW_WORK=... NUM_CORES=8`` from the floorplan
on (synthesis unchanged), with every pin placed on its final layer by
``flow/pins.tcl`` (``cd3ebdb``), M8 and M9 straps of 1.8 um every 10 um
(``0a1d9ce``) and the two-session ECO stage (``a49ad78``, ``6a5f2fb``).
The floorplan, placement, tree and route stages ran at ``0a1d9ce``'s
content; their stage stamps hold at the later commits, whose changes to
those stages' inputs are none. A first start was stopped in global
placement to take the new grid. Stage times at eight threads: floorplan
57 s, global placement 460 s, placement 173 s, trees 968 s, global
routing 2326 s, detailed routing 1 h 38 min (peak 48.7 GB), filler 1 min.

Through routing
---------------

The trees and global routing came out as in r18 (the grid change does
not reach the signal layers):

.. code-block:: text

   CTS: 438 clock gates become 2815 leaf gates, 1092 cells removed
   CTS: 11 wide tree nets split by 13 driver copies
   CTS: SRAM gates moved up 8 tree levels in all
   [INFO GRT-0018] Total wirelength: 1344777 um
   [INFO RSZ-0032] Inserted 1887 hold buffers.
   worst slack max -7.26
   worst slack min 8.68
   tns max -18.75

Detailed routing, with the pins on M5 from the floorplan on, needed no
pin script this time and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53065.
   [INFO DRT-0199]   Number of violations = 6583.
   [INFO DRT-0199]   Number of violations = 4419.
   [INFO DRT-0199]   Number of violations = 116.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total number of vias = 1640084.
   Elapsed time: 1:38:14[h:]min:sec. CPU time: user 40726.00 sys 1708.41 (719%). Peak memory: 48700108KB.

ECO stage
---------

The first session removed the 18 floating dummy loads again and measured
the ring's lag in shift mode (slow corner, extracted):

.. code-block:: text

   ECO: shift mode, slow corner: ring registers 1154, mean arrival 283.6 ps; link and fabric registers 32972, mean 487.7 ps; mean clk_scan arrival 444.7 ps; ring mux input at 78.3 ps

The second session, on the extracted parasitics at both corners:

.. code-block:: text

   ECO: before the edits
   worst slack max -14.38
   worst slack min -2.71
   tns max -279.30
   ECO: ring feed delay: 8 buffers, arrival at the ring mux 78.3 -> 238.6 ps (target 239.3, lag 161.0)
   ECO: 14 port buffers
   repair_design: Inserted 38 buffers in 25 nets
   repair_timing -setup: final WNS 0.002 (its own view), 35 resized, 1 cloned
   [INFO RSZ-0032] Inserted 1583 hold buffers.
   ECO: 10173 cells new, resized or moved
   ECO: 3324 nets to route again

Its detailed routing stopped about ten minutes in on a pin that had lost
its access point beside the new cells:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fabric.u_axi_target.u_w_buffer.tail\[218\]$_DFFE_PP_/SE does not have access point

Commit ``6a5f2fb`` made the stage read such pins from its log, remove the
wires of every net of their cells and route again in the same session.
The second attempt began after the wires of the flop's four nets were
removed, but its first round reported 2,034,231 violations at 30% and
40% of the die (the first attempt had 0 at 20%), so it was stopped: a
session whose detailed routing stopped cannot route again. Commit
``f2bd87a`` takes the loop out, keeps the edited database before
detailed routing (``5_4_2_eco_edits.odb``) for a routing session of its
own, and adds ``ECO_TIMING = 0``, with which the eco stage passes the
first session's database to the finish stage; a later commit makes 0 the
default, so that ``make`` and ``make signoff`` reach GDS. The timing edits of this
run are therefore not in any routed database; routing them in a session
of their own, with the flop's nets unwired beforehand, is the next step.

Before the timing ECO: sign-off trial
--------------------------------------

So that the new grid and the make-built database could be judged before
the ECO stage ended, the flow's finish targets ran by hand on a copy of
the first ECO session's database (floating loads removed, no timing
edits), and sign-off's ir, slack and electrical checks ran on that
``6_final.odb`` with a copy of the configuration naming it (not
committed). The flow's final report: setup -14.4 ps
(``u_fab_remote.u_atomic.result[93]``), hold -2.7 ps, TNS -0.28 ns; flop
spreads 94.1 ps (``clk_fab``) and 102.2 ps (``clk_lnk``) at the slow
corner.

.. code-block:: text

   FAIL  slack        50 of 60 items passed, 1041 s
         fail setup/func/SS: -0.01438 ns, u_fabric.u_fab_remote.u_atomic.x1_subtract to u_fabric.u_fab_remote.u_atomic.result[93]/D; 59 of 72456 endpoints miss, by 0.2794 ns in all
         fail hold/func/FF: -0.002709 ns, u_link.u_rx_parse.iq_waddr[4] to u_inq.gen_shallow.gen_col[1].u_macro/waddr_in[4]; 3 endpoints
         fail hold/shift/SS: -0.12027 ns, scan_in[7] to u_fabric.u_axi_target.err_total[5]/SI; 38 endpoints (138 at FF)
         fail output_hold/shift/SS: -0.074253 ns, u_ring.out_data[3] to ring_out_data[3]; 66 of 1013 endpoints
   FAIL  electrical   9 of 19 items passed, 1036 s
         fail slew/func/SS: 208 pins over; worst u_occ_fab.u_test_mux/A1 0.69 ns (at most 0.32)
         fail port_buffers: 11 ports meet logic with no buffer or pad between: clk_fab, clk_lnk, scan_in[10], scan_in[15], scan_in[4] and 6 more
   PASS  ir           2 of 2 items passed, 1248 s
         (VDD 2.18%, 15.3 mV; VSS 1.87%, 13.1 mV; against 3%; r18: 3.87% and 3.66%)

These are the misses that the ECO stage's edits address (setup and hold
repair, the scan ports' hold against their chain clock's mean arrival,
the ring feed delay, port buffers, slew repair).

.. image:: r19_route_before_eco.png

GDS by make and the hand-off views
----------------------------------

At ``f2bd87a``, ``make finish FLOW_WORK=... NUM_CORES=8 ECO_TIMING=0``
found every stage through route up to date, ran the eco stage's first
session and passed its database on (163 s), and the finish stage wrote
``6_final.odb``, ``6_final.gds`` and ``6_final.v`` (594 s): a routed,
GDS-complete database built by ``make`` from committed files, without
the timing edits. On it:

.. code-block:: text

   cell_share: 154598 standard cells, 10785 SLVT (7.0%), 45963 LVT, 97850 RVT
   cell_share: pass, SLVT share 7.0% is within 35%
   occ_pulses: pass, 14 checks on .../6_final.v
   views: .../seamark_tl.lef, 302.40 x 231.12 um, notch 151.2 0.0 302.4 115.56 obstructed on every routing layer, 2137 pins
   views: .../seamark_tl.slow.spef written from 154685 routed nets
   views: .../seamark_tl.slow.lib written for the slow corner
   views: .../seamark_tl.typical.lib written for the typical corner
   views: .../seamark_tl.fast.lib written for the fast corner
   views: .../seamark_tl.func.sdc written (shift, capture likewise)

``make views`` (six jobs) wrote the GDS, the abstract LEF with the notch,
the netlists, SPEF and Liberty for each corner (each in a session with
one corner) and the SDC of the three modes in about five minutes. Sign-off
did not run on this database as a whole: its ir, slack and electrical
figures are those of the trial above, on the same edits. check-scan,
check-x and check-clocks did not run on it.

ECO with the merged constraints
-------------------------------

The timing session ran again on r19's routed database in a later session,
with ``constraints/flow.sdc`` in place of the functional SDC (run by hand
with the eco stage's own sessions, ``SDC_FILE`` set to the merged file and
the stage SDC of r19 left out, so that no functional case analysis
remained). A first try kept r19's stage SDC under the merged one: its
case analysis blocked clk_scan while the port budgets were read, every
shift budget counted from time zero, and hold repair inserted 19,058
buffers against misses of up to 385 ps. It was stopped.

.. code-block:: text

   ECO: before the edits
   worst slack max -14.38
   worst slack min -123.95
   tns max -298.46
   [INFO RSZ-0038] Inserted 38 buffers in 25 nets.
   [INFO RSZ-0094] Found 59 endpoints with setup violations.
   [INFO RSZ-0046] Found 10989 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11146 hold buffers.
   ECO: 20221 cells new, resized or moved
   ECO: 23406 nets to route again
   worst slack max 34.26
   worst slack min -72.39

Most of the hold buffers went to scan inputs between chain neighbours and
to the AXI input ports in shift mode, which the functional SDC had never
shown to the flow; ``scan_in[7]`` still missed by 95 ps at its chain head.

The edits did not route. The first routing session passed pin access
(13.5 min) and stopped in its first round, between 10% and 20%, on the
same pin as before:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fabric.u_axi_target.u_w_buffer.tail\[218\]$_DFFE_PP_/SE does not have access point

The second session removed the wires of the 75 nets on that flop and its
neighbours within 1 um first, and its first round then reported 1,954,686
violations at 30%; it was stopped. In the edited database the flop's SE
net still holds its old wire, and the rows around it are packed with new
hold buffers (the AXI W inputs enter above it). The cause is not found.
``ECO_TIMING`` stays 0 by default, and r19's final database is the one
without these edits.

Whole sign-off run
------------------

``signoff run signoff/seamark_tl.toml --record -j 8`` on r19's final
database without the timing edits (``ECO_TIMING=0``), at the constraints
and RTL of ``639ac6b``, took 1 h 26 min:

.. code-block:: text

   SIGNOFF FAIL seamark_tl (not signed off): 22 passed; failed: ir; open: rtl, slack, clocks, electrical, goals
   fail setup/func/SS: -0.01438 ns (at least 0), u_fabric.u_fab_remote.u_atomic.x1_subtract$_DFFE_PP_/QN to u_fabric.u_fab_remote.u_atomic.result[93]$_DFFE_PP_/D; 59 of 72456 endpoints miss
   fail hold/func/FF: -0.002709 ns (at least 0), u_link.u_rx_parse.iq_waddr[4]$_DFF_P_/QN to u_inq.gen_shallow.gen_col[1].u_macro/waddr_in[4]; 3 of 71972 endpoints miss
   fail hold/shift/SS: -0.12027 ns (at least 0), scan_in[7] to u_fabric.u_axi_target.err_total[5]$_SDFF_PN0_/SI; 38 of 68821 endpoints miss
   fail output_hold/shift/SS: -0.074253 ns (at least 0), u_ring.out_data[3]$_DFF_P_/QN to ring_out_data[3]; 66 of 1013 endpoints miss
   fail slew/func/SS: 208 pins over; worst u_occ_fab.u_test_mux/A1 0.69 ns (at most 0.32)
   fail port_skew/func/SS/clk_lnk: 0.070493 ns (at most 0.044444), u_link.u_packetizer.tx_data[207]$_SDFF_PP0_/CLK at 0.3575, mean 0.287; 172 of 604 port registers over
   fail registers: 18926 of 35450 registers' next states differ from the RTL
   fail pending/*: nothing fails under the pending row seamark_tl:ir: remove the row
   VDD: Percentage drop  : 2.18 %     VSS: Percentage drop  : 1.87 %

Against r18's whole run: setup -14.4 ps against -49.5, hold at FF -2.7
against -3.6, IR drop passes (3.87% and 3.66% before the denser grid);
shift hold, slew, port skew and the rtl check are unchanged, since r19's
flow still read the functional SDC. The ir row is removed and the others
carry these figures.
