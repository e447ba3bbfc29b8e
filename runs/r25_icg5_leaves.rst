r25: ICGx5 leaf gates and the shorter tree, from synthesis
==========================================================

Run r25 is the flow from an empty build folder at ``341ce49`` (RTL of
``bd02fdb``), by the stage targets of ``make`` at four threads and
detailed routing at eight. It is the first run with synthesis keeping
state encodings (``-nofsm``), a buffer at every scan port, the slew
margin of 20%, the port hold step at the pin with the most setup slack
(``b73bafa``), and two tree changes:

* ICGx5 leaf clock gates in place of ICGx8DC (``657c283``). In r23's
  sign-off every V1.S.2 marker stood on the pins of an ICGx8DC, where the
  router set two V1 vias diagonally closer than the deck allows. ICGx5 has
  the pin shapes of the pulse and SRAM gates, which had none. It is the
  weaker driver, so every leaf gate over 20 registers is cut in two along
  its loads' longer side: 94 of 2,869 leaf gates here.
* Tree trial 2 of the r24 tree trials record (``341ce49``): SLVT
  controller cells, one BUFx24 repeater on each ``clk_scan`` feed with a
  rule of twice the width and spacing, and a second tree clustered ten
  leaf drivers at a time.

Tree stage
----------

To judge the tree change on its own, the tree stage ran twice from the
same placement, with ICGx5 leaves in both: once on the trees of r24
(``657c283``, variant A) and once with trial 2 (``341ce49``, variant B).
Variant A's setup repair stalled at -54 ps on leaf gate enables after
26 minutes and was stopped there. Variant B met setup (+0.06 ps) before
its hold repair, and was taken on.

.. code-block:: text

   CTS: 442 clock gates become 2869 leaf gates, 1066 cells removed, ...
   CTS: 94 leaf gates over 20 registers split by 94 copies
   CTS: clk_scan feed to lnk, 200 um, 1 repeaters
   CTS: 3 tree buffers in series removed: clkbuf_2_3_1_clk_fab_tree ...
   [INFO RSZ-0032] Inserted 923 hold buffers.
   worst slack max -6.90
   worst slack min -62.28

The in-flow insertion report at SS (both corners loaded) against r24's
tree:

.. list-table::
   :header-rows: 1

   * - Group
     - r24 min / max / spread (ps)
     - r25 min / max / spread (ps)
   * - ``clk_fab`` flops
     - 362.5 / 432.4 / 69.9
     - 316.2 / 383.3 / 67.2
   * - ``clk_lnk`` flops
     - 356.2 / 440.4 / 84.2
     - 307.4 / 371.8 / 64.4

``make check-clocks`` on the tree stage's database, with estimated
parasitics, one session a mode and corner:

.. list-table:: Insertion at SS, ``clk_lnk`` / ``clk_fab`` (ps)
   :header-rows: 1

   * - Tree
     - ``func``
     - ``capture``
     - ``shift``
     - skew (``func``)
   * - r24
     - 354.7 / 349.4
     - 405.2 / 399.8
     - 522.2 / 517.7
     - 77.6 / 66.7
   * - trial 2 (ICGx8DC leaves)
     - 298.1 / 325.9
     - 328.7 / 356.3
     - 421.9 / 454.6
     - 66.7 / 64.5
   * - r25
     - 313.1 / 323.3
     - 343.7 / 353.7
     - 436.5 / 451.6
     - 60.3 / 61.0

Every mode passes at FF (at most 246.8 ps). At SS ``func`` passes, capture
misses on ``clk_fab`` by 3.7 ps, and shift by 87 and 102 ps. The weaker
leaf gate costs the link tree about 15 ps against trial 2, and skew
improved by 4 to 6 ps. The estimate gives every wire the signal layers'
resistance and read about 20 ps above the routed figures of r23.

Global route
------------

Global route took 63 minutes at four threads with no overflow (26.93%
usage, 1,400,308 um). Its repair ended at setup -4.54 ps on one endpoint,
with hold met at both corners with its 15 ps margin, and the port hold
step found nothing left to pad:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          6979082       1879223           26.93%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 180 hold buffers.
   port hold: 0 buffers
   port hold: 0 buffers at output ports
   worst slack max -4.54
   worst slack min 14.66

.. list-table:: At global route, both corners, estimated parasitics
   :header-rows: 1

   * - Figure
     - r23
     - r24
     - r24c
     - r25
   * - worst setup (ps)
     - +2.66
     - -35.72
     - +3.23
     - -4.54 (``u_inq_read.t1_last_line[38]``, one endpoint)
   * - worst hold (ps)
     - -8.41
     - -22.82
     - +13.36
     - +14.66 (``u_initiator.wt_resp[7][0]/SI``)
   * - port hold buffers
     - 12
     - 27
     - 27
     - 0
   * - overflow, usage
     - 0
     - 0, 27.64%
     - 0, 27.64%
     - 0, 26.93%

The AW buffer's port paths from ``tgt_awuser``, which missed hold in shift
in r23 and drew eleven buffers in r24, met hold after the stage's own
repair here. Their leaves changed with the new trees, and we have not
traced which change moved them.

Detailed route
--------------

Detailed routing took 2 h 25 min at eight threads and peaked at 48.9 GB
(about 8 GB of it in swap), with nothing else running. It ended at its
limit of 20 iterations with 12 violations, every one a Rect Only marker
on M5 on the two nets of the fabric's ``clk_scan`` feed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 57603.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 7066.
   [INFO DRT-0199]   Number of violations = 5198.
   [INFO DRT-0199]   Number of violations = 180.
   ...
   [INFO DRT-0199]   Number of violations = 12.      (iterations 8 to 20)
   violation type: Rect Only
           srcs: net:clk_scan_fab25780
           bbox = (82.6560, 167.7120) - (82.6800, 167.7600) on Layer M5

Those nets carry the trial's ``scan_feed`` rule, which set M4 and M5 to
0.048 um and M6 and M7 to 0.064 um. Neither width is in the layers' width
tables (0.024, 0.12, 0.216 um and up on M4 and M5; 0.032, 0.16 um and up
on M6 and M7), and the router could not close the wide wire's corners on
M5. The link feed, on the same rule, routed without a marker. From
``ee69184`` the rule keeps the layers' own widths at twice the spacing;
that is not yet in a run. The r25 database keeps the 12 markers until an
ECO clears the rule on the two nets and routes them again.

ECO stage and finish
--------------------

The ECO stage's timing session read r25's routed database with extracted
parasitics at both corners and started at setup -31.92 ps (32 endpoints,
the initiator's AW buffer heads first) and hold -7.36 ps. Its threshold-
voltage swaps reached +6.67 ps, and 27 of them were applied with every
wire kept:

.. code-block:: text

   ECO: before the swaps
   worst slack max -31.92
   worst slack min -7.36
   ECO: 27 cells swapped to a faster flavour, 1 other changes taken back
   ECO: after the swaps
   worst slack max -4788.60
   ECO: 27 swaps made, 169383 routed nets kept

The figure of -4788.60 ps after the swaps is not the design's slack: the
final report, in a fresh session on the database with the 27 swaps, reads
-4.17 ps. The session had put one resized cell back to its old master
through the database before that report, and we take the figure for a
stale arrival after that change, which we have not traced. The final
report reads:

.. code-block:: text

   u_fabric.u_axi_target.u_w_buffer.tail[10]$_DFFE_PP_/D  1210.39  1214.57   -4.17 (VIOLATED)   setup, SS
   u_iq_hdr0.storage[31][30]$_DFFE_PP_/SI                  318.98   312.47   -6.51 (VIOLATED)   hold, FF, clk_scan
   worst slack max -4.17
   worst slack min -6.51

Setup misses by 4.17 ps at one W buffer flop, and hold by 6.51 ps at FF
on one scan hop into the inbound header FIFO, which met hold with its
margin at global route. Insertion at SS in the final report (both corners
loaded, extracted) is 298.7 to 371.6 ps on ``clk_lnk`` and 301.7 to
373.9 ps on ``clk_fab``, spread 72.9 and 72.3 ps. The ECO stage and
finish took 30 minutes.

.. image:: r25_floorplan.png
   :alt: r25 routed block, cells coloured by unit

The picture (``make picture`` on r25's final database, 168,029 cells)
shows the same floorplan as r23.

Sign-off checks and our own checks
----------------------------------

No whole sign-off run was made on r25. Three checks ran alone on its
final database (``signoff run --only``, each with its own output folder),
beside our own checks and the hand-off views:

.. code-block:: text

   OPEN  slack        59 of 60 items passed
         fail hold/shift/FF: -0.005574 ns (at least 0), scan_in[5] to u_iq_hdr0.storage[31][30]$_DFFE_PP_/SI;
              1 of 42201 endpoints miss
   figures: period_ns=1 setup_slack_ns=0.000661 hold_slack_ns=-0.005574
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 72 pins over; worst _230121__leaf7/SE 0.3499 ns (at most 0.32)
         port_buffers: pass, 0 ports meet logic with no buffer or pad between
   OPEN  drc          3 of 5 items passed
         fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its
              minimum width' at (155.41, 225.18), (154.93, 225.18)
         fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (0.14, 51.31)

.. list-table::
   :header-rows: 1

   * - Check
     - r23 (whole run)
     - r25
   * - setup, every mode (``signoff`` slack)
     - +4.3 ps
     - +0.66 ps
   * - hold, every mode and corner
     - -9.0 ps, shift, FF, ``tgt_awuser[0]`` to the AW buffer
     - -5.57 ps, shift, FF, ``scan_in[5]`` to the first flop of its chain
   * - slew (``signoff`` electrical)
     - 279 pins at SS, one FIFO read select
     - 72 pins at SS, one clock-gate test-enable net
   * - port buffers
     - 4 scan ports without a buffer
     - pass
   * - DRC markers in the 149 windows
     - 9 (V1.S.2, ICGx8DC pins)
     - 3 (2 M4.W.3 on the fabric feed rule, 1 V6.S.1-2-3)

Every V1.S.2 marker is gone with the ICGx5 leaves, and every port has its
buffer. The two M4.W.3 markers lie on the fabric's ``clk_scan`` feed near
its controller, where the feed rule's 0.048 um width is twice M4's minimum,
which the deck forbids; ``ee69184`` removes that width. The V6 marker sits
at the pin of ``ring_out_data[5]`` on the left edge (M6), where the router
dropped a V6 closer than 45 nm to another. The slew misses are all on one
net, a BUFx24 that repair put in front of 122 test-enable (SE) pins of leaf
clock gates, 14 by 36 um. It met the limit with its margin at global
route, as r23's FIFO read select did, so estimated and extracted slew part
on such wide nets. The hold miss is the first hop of scan chain 5, from its
port buffer, and met hold with its margin at global route.

``make check-clocks`` on the final database with the flow's own parasitics
(one extraction read at both corners; sign-off's parasitics were not used
here):

.. list-table:: Insertion and skew at SS, ``clk_lnk`` / ``clk_fab`` (ps)
   :header-rows: 1

   * - Run
     - ``func``
     - ``capture``
     - ``shift``
     - skew
   * - r23 (sign-off's parasitics)
     - 336.2 / 329.8
     - 386.6 / 380.3
     - 499.4 / 492.3
     - 67.2 / 57.9
   * - r25
     - 312.5 / 313.7
     - 343.1 / 344.1
     - 427.1 / 426.7
     - 68.0 / 64.9

``func`` and ``capture`` now meet 350 ps at SS, and every mode meets it at
FF (at most 310.4 ps). ``shift`` misses by 77 ps: the ``clk_scan`` path
from the pin through the feed and the scan mux adds about 114 ps to the
functional insertion.

Our own checks on r25's final netlist and database all pass: the
controllers (``make check-occ``, 14 of 14), the four-state simulation
(``make check-x``, 4 of 4), the scan shift through all 16 chains
(``make check-scan``, 35,197 flops, 8 min), the SLVT share
(``make check-slvt``, 7.1% of 169,439 cells), and ``make views
views-check`` in a scratch folder. Sign-off's LVS passes alone on r25
(metal traced to the cells' pins). Its rtl check, the first on a netlist
synthesized with state encodings kept, proves all 1,036 outputs and
leaves 4,261 of 35,548 registers unmatched (r23: 7,919), 51 undecided,
none found to differ, and 111 on one side only (r23: 124). The rest of the
whole sign-off run (gatesim, equiv, clocks, crossings, ir and the others)
was not run on r25.

Next
----

An ECO on r25's routed database: clear the feed rule on the fabric's
``clk_scan`` nets and route them again, reroute ``ring_out_data[5]``,
split the SE net's BUFx24, and add a hold buffer on the first hop of chain
5. Then the whole sign-off run.
