r26: metal-only ECO on r25's routed database
=============================================

Run r26 is run r25's routed database (every stage to detailed routing by
``make`` at ``341ce49``, RTL of ``bd02fdb``) taken through the ECO stage
of ``b1fd30b`` and the finish stage, by the same ORFS targets that
``make eco finish`` calls, at four threads. It is not what ``make`` at
``b1fd30b`` builds from an empty folder: that run would build its trees
with the ``clk_scan`` feed rule of ``ee69184`` and route again. The first
whole sign-off run on r25 ran beside it.

ECO edits
---------

Three edits, none of which needs the router:

* ``eco.tcl``: the ``scan_feed`` non-default rule set back to each
  layer's own width, its wires kept. Below 0.16 um the width tables of M4
  to M7 allow only the layer's width, which the router does not check on
  a rule; r25's rule at twice the width left 12 Rect Only markers on M5
  after detailed routing and 2 M4.W.3 markers at sign-off. The wires keep
  their centre lines, ends and vias, so every edge moves away from its
  neighbours.
* ``eco_swap.tcl``: the 27 setup swaps of r25 again, and a new step that
  swaps the drivers of nets over their slew limit to SLVT (3 cells).
* ``eco_port_route.tcl`` (from ``eco_swap_apply.tcl``): the route of
  ``ring_out_data[5]`` rebuilt without the router's M7 jog. Its M6 pin's
  centre lies 67 nm above the M6 track that its route leaves on, so the
  router went up to M7 and down again with two V6 cuts 0.035 um apart;
  the technology LEF allows 0.034 um, the deck 0.045 (V6.S.1-2-3). The
  rebuilt route carries the net's M5 wire up to the pin's centre line and
  lands it on the pin through one V5 cut. The script decodes the wire and
  rebuilds it only where it finds that jog.

.. code-block:: text

   ECO: 22 floating cells removed
   ECO: rule scan_feed (4 nets) set to the layers' widths (database units): M4 48 to 24, M5 48 to 24, M6 64 to 32, M7 64 to 32
   ECO: before the swaps
   worst slack max -31.91
   worst slack min -0.64
   ECO: 27 cells swapped to a faster flavour, 1 other changes taken back
   ECO: 100 pins over their slew limit, 3 drivers swapped to SLVT, 98 pins over after
   ECO: 0 swaps taken back for hold
   ECO: port ring_out_data[5] routed again from its M6 pin: V5 cut at (0.156, 51.347) um, M5 from y 51.276; the M7 jog at y 51.280 to 51.347 and the M6 stub left out; 3 other wires kept
   ECO: 30 swaps made, 169383 routed nets kept

The swap session's own figure after the swaps (-4,783.86 ps, as in r25)
is no timing result. By reasoning, not traced: the global router's
incremental mode, which a swap in a flow session needs, takes the wires
of the swapped cells' nets in that session (r22 record), whose database
is not kept. The final report reads the
finished database afresh:

.. code-block:: text

   worst slack max -4.17
   worst slack min 3.87
   tns max -4.17

Hold in the flow's view went from -7.36 ps (r25, ``scan_in[5]`` to
``u_iq_hdr0.storage[31][30]/SI`` at FF in shift) to +3.87 ps. The edit
that moved it is the feed rule: the narrower fabric ``clk_scan`` feed
arrives later, and the shift constraints count the scan input budgets
from that tree's arrival, so the scan input now arrives later at a link
flop whose clock did not move.

Slew at the clock-gate test enables
-----------------------------------

The 3 SLVT swaps took the flow's count of pins over the slew limit only
from 100 to 98 (FF). The net (``net26486``, r25's names) carries
``scan_en`` to 122 SE pins of ICGx5 leaf gates and has 69 to 78 fF
(43 to 52 fF of pins, 25.8 fF of wire), driven by a BUFx24 at
(267, 180) um for loads down to (262, 145) um. A BUFx24 drives 78 fF in
tens of picoseconds; the 350 ps at SS come from the resistance of the
35 um of thin-layer wire between the driver and the far cluster, which no
change of flavour shortens. The cure is a second buffer at the far
cluster, which needs routing.

Routed ECO attempt
------------------

Before the edits above, the routed ECO (``eco_repair.tcl`` and
``eco_route.tcl``, in its first form of ``de83e75``, with the rule's
lookup and a guard against clock-port buffers added during the attempt)
ran on r25's swapped database. Its edits were small:

.. code-block:: text

   ECO: rule scan_feed set to the layers' widths (dbu): M4 48 -> 24, M5 48 -> 24, M6 64 -> 32, M7 64 -> 32
   ECO: port ring_out_data[5] moved from (0.100, 51.347) to (0.100, 51.283) um
   ECO: 5 nets chosen to route again before the timing edits, 1 port pins moved
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO: 19 nets to route again

Detailed routing then keeps every net that has its wires and routes only
the others in its first three rounds, but each round visits every
routing window with all its wires:

.. code-block:: text

   [INFO DRT-0078]   Complete 6674 pins.
   [INFO DRT-0267] cpu time = 01:47:26, elapsed time = 00:17:57, memory = 2615.87 (MB), peak = 2679.57 (MB)
   [INFO DRT-0184] Done with 744306 vertical wires in 11 frboxes and 554551 horizontal wires in 9 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:47, memory = 32169.18 (MB).

At six threads, beside the whole sign-off run, the router held 40 GB of
memory a few minutes later and the 24 GB of swap were full, so it was
stopped before the machine ran out. r25's full detailed route held
22 GB at the same point. The routed ECO is therefore off by default
(``ECO_ROUTE = 0``); the three classes it was for were taken by the edits
above where they could be (rule, port route, and hold through the feed),
and the slew net stays open.

Sign-off on r26
---------------

Checks run alone on r26's final database, with the configuration of
``b1fd30b`` (its pending rows still those of r25):

.. code-block:: text

   FAIL  slack        60 of 61 items passed, 1076 s
           fail pending/*: nothing fails under the pending row seamark_tl:slack: remove the row
   figures: period_ns=1 setup_slack_ns=0.000661 hold_slack_ns=0.001116
   FAIL  drc          3 of 4 items passed, 1577 s
           fail pending/*: nothing fails under the pending row seamark_tl:drc: remove the row
           note: the deck ran on 149 of the die's 744 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 262 s
   OPEN  electrical   10 of 19 items passed, 1069 s
           fail slew/func/SS: 59 pins over; worst _230121__leaf7/SE 0.3407 ns (at most 0.32)
           fail slew/func/TT: 72 pins over; worst _230121__leaf7/SE 0.3515 ns (at most 0.32)
           fail slew/func/FF: 98 pins over; worst _230121__leaf7/SE 0.3747 ns (at most 0.32)

Both failures are the stale rows, removed in ``b180d42``: every timing
item passes (setup +0.66 ps, hold +1.12 ps, r25: -5.57 ps), and DRC has no
marker left in its windows (r25: 2 M4.W.3 and 1 V6.S.1-2-3). Slew at the
SE net fell from 72 pins and 350 ps at SS to 59 pins and 341 ps.

``make check-clocks`` with sign-off's parasitics of r26:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``clk_lnk`` insertion (ps)
     - ``clk_fab`` insertion (ps)
     - Skew (ps)
   * - func, SS
     - 312.5
     - 313.7
     - 68.0, 64.9
   * - capture, SS
     - 343.1
     - 344.1
     - 68.0, 64.9
   * - shift, SS
     - 416.0 (r25: 427.1)
     - 426.8 (r25: 426.7)
     - 68.0, 64.9
   * - func, FF
     - 223.1
     - 222.5
     - 56.5, 48.6

Shift misses 350 ps at SS as in r25; every other mode and corner meets
it. Our own checks on r26's final netlist: ``check-occ`` 14 of 14,
``check-x`` pass on all four resets, ``check-slvt`` 7.1% (11,992 of
169,439 cells), ``check-scan`` 16 chains over 35,197 flops, 1,154 to
2,391 long.

The worst paths of each mode in the whole sign-off run on r26 (sign-off's
own timing files, setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - func
     - +6.7, ``_230129__leaf8/ENA`` from ``u_atomic.wq_index[2]``
     - +5.9, ``u_rx_parse.iq_wdata[174]/SI`` from ``u_credit.count[40][3]``
   * - capture
     - +0.7, ``u_w_buffer.tail[10]/D`` from ``tgt_wdata[10]``
     - +5.9, the same scan hop
   * - shift
     - +658.5, ``u_occ_lnk.open_second/RESETN`` from ``rst_lnk_n``
     - +1.1, ``u_iq_hdr0.storage[31][30]/SI`` from ``scan_in[5]``

The whole sign-off run on r26 (``signoff run --record -j 8`` with the
configuration of ``b180d42``, 2 h 0 min beside the CI rehearsal and our
own checks):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 243 s
   PASS  bench        18 of 18 items passed, 388 s
   PASS  crossings    15 of 15 items passed, 790 s
   PASS  lvs          7 of 7 items passed, 1101 s
   PASS  gatesim      24 of 24 items passed, 1716 s
   PASS  power        5 of 5 items passed, 1748 s
   OPEN  electrical   10 of 19 items passed, 1950 s
   PASS  slack        60 of 60 items passed, 1968 s
   PASS  drc          3 of 3 items passed, 2959 s
   PASS  mutants      2 of 2 items passed, 3078 s
   OPEN  rtl          4 of 6 items passed, 3368 s
   PASS  ir           2 of 2 items passed, 5939 s
   FAIL  clocks       24 of 27 items passed, 6401 s
           fail slew/func/TT: 65.807 ps (at most 60), u_fabric.u_fab_remote.u_atomic.entry_new[8][116]$_DFFE_PP_/CLK; 10 of 35221 pins over
   PASS  routing      6 of 6 items passed, 7180 s
   OPEN  goals        2 of 5 items passed, 0 s
   SIGNOFF FAIL seamark_tl (not signed off): 23 passed; failed: clocks; open: rtl, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures: setup +0.66 ps, hold +1.12 ps, power 107.09 mW, IR drop 2.00%
(VDD) and 1.93% (VSS), cell area 26,570 um2, 1,093,700 um of wire. The
clocks failure is new against r23 and is the same in r25's whole run: its
row went into ``signoff/pending`` after this run.

Whole sign-off run on r25
-------------------------

The first whole run on r25's final database (``signoff run --record`` at
``341ce49``, four threads, beside the ECO work) ran 2 h 52 min. PASS:
size (125,668 cells of the 266,000 planned), placement, structure,
design, grid, equiv (6 of 6), bench (18 of 18), coverage, crossings (15
of 15), lvs, macros, power, parasitics, corners, ir (2.00% VDD, 1.93%
VSS), gatesim (24 of 24) and mutants. OPEN on their pending rows:
electrical (72 SE pins at SS), slack (hold -5.57 ps at FF in shift),
rtl and drc (2 M4.W.3, 1 V6.S.1-2-3). FAIL: routing, on the 12 Rect Only
markers of the feed rule on M5, and clocks, on clock-pin slew at TT
over 60 ps at 10 of 35,221 pins (65.8 ps at
``u_atomic.entry_new[8][116]``, behind leaf gate ``_230126__leaf5``, an
ICGx5 for 12 flops that stands 16 to 31 um from them: the tree stage
moves only the leaf gates that it splits). It ended SIGNOFF FAIL: 20
passed; failed: routing, clocks; open: rtl, drc, slack, electrical,
goals.
