r32: tree buffer distance, leaf gates at their registers, tree nets cut by count
=================================================================================

Run r32 is the third layout of the mended RTL (``896e8b3``), from r29's
placement, with a new tree stage (``f8760b4``). It works on issue 34:
r31's final database missed the 350 ps insertion target in ``capture``
for ``clk_fab`` (370.5 ps), was later than r26 in ``shift`` (434.6 and
453.6 ps against 416.0 and 426.8), and had 16 register clock pins over
60 ps of slew at TT (67.26 ps).

Everything ran at eight threads, except where a line says otherwise.

Where r31's late registers come from
------------------------------------

A probe of r31's final database with sign-off's SS parasitics, in
``func`` (check-clocks' own arrival procedure), grouped the registers by
the tree buffers above them. The fabric tree's root buffer stands beside
its mux at (156, 225) um and its two level-1 buffers at (83, 154) and
(199, 187); each level-1 buffer fed one of its two level-2 branches
through a one-load repeater (``clkbuf_2_1_0`` and ``clkbuf_2_2_0``, 33.7
ps for the stage after ``clkbuf_2_1_0``):

.. list-table:: r31, ``func``, SS, sign-off's parasitics: level-2 subtrees (ps)
   :header-rows: 1

   * - Subtree
     - Registers
     - Mean
     - Latest
   * - fabric, behind the repeater ``clkbuf_2_1_0``
     - 5,393
     - 319.3
     - 340.1 (``u_initiator.wt_last_line[3][7]``)
   * - fabric, behind the repeater ``clkbuf_2_2_0``
     - 5,303
     - 304.8
     - 324.0
   * - fabric, the other two
     - 2,624 and 6,384
     - 295.5, 281.3
     - 311.5, 300.5
   * - link, ``clkbuf_3_1_0`` (level-4 ``clkbuf_4_3__f`` with 18 loads)
     - 2,481
     - 284.8
     - 317.2 (``u_iq_hdr0.storage[1][50]``)
   * - link, ``clkbuf_3_3_0`` (89 by 51 um net)
     - 1,457
     - 293.8
     - 309.4
   * - link, the other six level-3 subtrees
     - 901 to 2,497
     - 259.2 to 270.9
     - 272.9 to 291.1

On the latest link path the level-4 buffer ``clkbuf_4_3__f`` drove 18
leaf cluster buffers over 42 by 46 um: 47.1 ps for its stage and 53.0 ps
for the cluster buffer after it. In ``shift`` the ``clk_scan`` feed
reaches the link controller's scan mux 105.7 ps after the pin (50.6 ps of
slew there), and the scan mux and test mux add 50.3 ps, so ``shift``
is ``func`` plus 117.5 ps for the link tree and 113.5 ps for the fabric
tree.

The six leaf gates behind the TT slew misses stood where the first tree
had put its leaf buffers, before the gates were copied there: on r31's
first-tree database ``_229340__leaf3`` stood at x 88.7 um with its
registers' centre at 102.6, and ``_229436__leaf6`` at 263.8 with its
registers' centre at 289.1.

Trials at the tree stage
------------------------

Each trial ran the tree stage's first two sessions on r29's placement in
a scratch copy at four threads; the figures are check-clocks' script on
the second tree's database, slow corner, estimated wires (r31's own tree
read 306.3 / 349.2 ps there in ``func`` against 317.2 / 340.1 with
sign-off's parasitics on its final database).

.. list-table:: Insertion at SS, ``clk_lnk`` / ``clk_fab`` (ps), estimated
   :header-rows: 1

   * - Trial
     - Change
     - ``func``
     - ``capture``
     - ``shift``
     - Skew
   * - r31
     - (r31's tree)
     - 306.3 / 349.2
     - 336.9 / 379.6
     - 429.7 / 477.4
     - 58.9 / 75.0
   * - t1
     - every leaf gate at its registers' centre
     - 308.3 / 363.7
     - 338.9 / 394.1
     - 431.7 / 491.9
     - 71.6 / 89.7
   * - t2
     - t1, and each one-load tree buffer removed where its parent is
       at most 80 um from its load
     - 308.3 / 340.4
     - 338.9 / 370.8
     - 431.7 / 468.6
     - 71.6 / 64.9
   * - t3
     - t2, and tree nets of eight or more tree buffers cut into parts of
       at most eight
     - 305.5 / 342.3
     - 336.1 / 372.8
     - 428.9 / 470.6
     - 72.5 / 70.6
   * - t4
     - t3, and the builder's buffer distance at 100 um
       (``-distance_between_buffers``)
     - 263.4 / 308.1
     - 293.9 / 338.5
     - 386.7 / 436.3
     - 61.2 / 72.4
   * - t5
     - t3, sink clusters of 20 within 40 um
     - 353.0 / 328.8
     - 383.6 / 359.2
     - 476.4 / 457.1
     - 118.1 / 73.9
   * - t6
     - t3, sink clusters of 16 within 35 um, buffer distance 100 um
     - 299.0 / 286.1
     - 329.5 / 316.5
     - 422.3 / 413.4
     - 106.6 / 43.8

In t3 the latest fabric register moved to the AXI target's error flags in
the bottom left corner (342.3 ps, behind a 114 um wire from its level-4
buffer); the link tree's latest stayed behind ``clkbuf_3_3_0``. With the
buffer distance at 100 um (t4) the builder put no repeater on the second
tree, and t2's removal step found none to remove, so it was not kept.
t6 cut the fabric tree further but broke the link tree's skew limit.

With TT Liberty and estimated wires (``set_wire_rc -clock -layer M5``),
r31's second tree had 9 register clock pins over 60 ps of slew (20 over
55, worst 70.1 ps at ``u_initiator.wt_record[7][5]``); t4's has none over
60 among the registers (3 pins over 50 ps). One SRAM clock gate's CLK pin
reads 109.4 ps there (``u_outq.u_rclk_gate.u_icg``, which the SRAM step
hangs one level up the tree).

The tree stage of r32 is t4 without t2's removal step (``f8760b4``).

Tree stage
----------

``make cts NUM_CORES=8`` at ``f8760b4`` (1,712 s, against 65 minutes
for r31's tree stage):

.. code-block:: text

   CTS: 7 wide tree nets split by 8 driver copies
   CTS: 2 tree buffers in series removed: clkbuf_2_3_1_clk_fab_tree clkbuf_2_0_1_clk_fab_tree
   port hold (placement): 0 buffers, 1248 paths left to timing repair
   [INFO RSZ-0046] Found 26059 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 9849 hold buffers.
   worst slack max -8.55
   worst slack min -49.72
   tns max -13.28

.. list-table:: End of the tree stage, in-flow report (merged constraints, slow corner, estimated wires)
   :header-rows: 1

   * - Figure
     - r31
     - r32
   * - Setup WNS, TNS
     - -31.35 ps, -0.391 ns
     - -8.55 ps, -0.013 ns
   * - Hold WNS
     - -91.53 ps
     - -49.72 ps
   * - Port hold buffers, hold buffers of the repair
     - 419, 5,935
     - 0, 9,849
   * - ``clk_fab`` flops min / max / spread (ps)
     - 330.6 / 412.1 / 81.6
     - 288.5 / 368.9 / 80.3
   * - ``clk_lnk`` flops min / max / spread (ps)
     - 303.9 / 366.4 / 62.5
     - 254.0 / 320.6 / 66.6

The port hold step chained no input this time: every port path within
the hold margin had an endpoint that keeps its setup margin with the
chain at its D pin, so all 1,248 went to the repair.

Global route
------------

``make global-route NUM_CORES=8`` (1,807 s):

.. code-block:: text

   Total          6978510       1925046           27.59%             0 /  0 /  0
   port hold (global_route): 0 buffers, 0 paths left to timing repair
   chain trim: 0 hold cells removed
   port hold: output ports not repaired: can't read "port_hold_margin": no such variable
   port hold: 0 buffers at output ports
   worst slack max 4.29
   worst slack min 13.32
   tns max 0.00

Timing is met at global route without the chain trim (r31: +0.75 ps
setup after 30 cells trimmed). The repair there inserted 731 hold
buffers and 56 others, and resized 1,059 cells (929 of them threshold
swaps).

The output-port hold step of ``route.tcl`` does not run: its variables
moved into ``port_hold.tcl``'s procedure, and the step reports the error
and goes on, as it did in every global route of r31 (seven logs). No
output port misses hold at global route here (+13.32 ps overall), so the
run loses nothing by it, but the step is dead until it is mended, which
changes the global-route stage's inputs.

A probe of the global-route database in an ORFS session (global route
run again, global-route parasitics, slow corner alone, ``func``,
check-clocks' arrival procedure) against the same probe of r31's:

.. list-table:: Register clock arrival at global route, ``func``, SS (ps)
   :header-rows: 1

   * - Domain
     - r31 min / max / skew
     - r32 min / max / skew
   * - ``clk_lnk``
     - 257.3 / 336.1 / 78.8
     - 213.0 / 288.2 / 75.2
   * - ``clk_fab``
     - 287.4 / 364.8 / 77.3
     - 248.8 / 327.1 / 78.3

r31's sign-off figures were 12.6 to 24.7 ps below its probe figures, and
its skew 5.5 to 6.3 ps smaller.

Detailed routing
----------------

``make route NUM_CORES=8`` from the global route above (detailed routing
at eight threads, alone on the machine, up to 8 GB of swap in use): 6,324
s for the stage, 1 h 32 min of it in the router, whose peak was 47.8 GB.
No violation is left after the router's fifth iteration, and the stage's
DRC report is empty.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 59145.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 7457.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 5137.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 0.
   Total number of vias = 1759890.
   [INFO DRT-0267] cpu time = 11:26:04, elapsed time = 01:32:14, memory = 44725.54 (MB), peak = 47826.19 (MB)
   route: 6324 s

ECO stage and finish
--------------------

``make finish NUM_CORES=8`` at ``f8760b4`` (ECO stage with threshold
swaps, then fill, final report and GDS; 582 s for finish):

.. code-block:: text

   ECO: 17 floating cells removed
   ECO: before the swaps
   worst slack max -4.89
   worst slack min 0.93
   tns max -4.89
   ECO: 6 cells swapped to a faster flavour, 0 other changes taken back
   ECO: 0 hold cells swapped to SLVT on setup misses
   ECO: after the swaps
   worst slack max 5.63
   worst slack min 0.93
   tns max 0.00
   ECO: 6 swaps made, 169803 routed nets kept

One endpoint missed setup after extraction (-4.89 ps), and six swaps
mended it; no hold cell needed its SLVT flavour this time. The final
report (both corners, each with its own parasitics) gives setup +5.63 ps
and hold +6.00 ps.

Clock trees on the final database
---------------------------------

check-clocks' script on the final database with the flow's final
parasitics, slow corner (on r31's final database the same reading gave
exactly the figures of ``make check-clocks`` with sign-off's SS
parasitics: 244.7 to 317.2 and 268.3 to 340.1 ps in ``func``):

.. list-table:: r32 final database, SS (ps), ``clk_lnk`` / ``clk_fab``
   :header-rows: 1

   * - Mode
     - Insertion
     - Skew (registers and macro pins)
   * - ``func``
     - 280.2 / 305.5
     - 85.7 / 80.6
   * - ``capture``
     - 310.8 / 335.9
     - 85.7 / 80.6
   * - ``shift``
     - 390.5 / 420.7
     - 85.7 / 76.5

Insertion now meets 350 ps in ``capture`` for both trees (r31: 347.9 /
370.5) and ``shift`` is below r26's figures (416.0 / 426.8; r31: 434.6 /
453.6), but skew is over 80 ps in both fast domains, which r31 met (75.8
/ 71.8). In the link tree the flops span 194.5 to 280.2 ps: the latest
are the 1,067 registers behind the level-4 buffer ``clkbuf_4_7__f``
(mean 265.7 ps), the earliest behind its neighbours ``clkbuf_4_5__f``
and ``clkbuf_4_5__f_part1`` (from 194.5 ps, means 213.3 and 210.9), all
under one level-2 buffer. In the fabric tree the flops span 76.5 ps,
and one macro clock pin at 224.9 ps makes 80.6. At global route the same
trees read 75.2 and 78.3 ps (probe above), so the spread grew in
detailed routing.

With TT Liberty and the flow's final parasitics (which reproduced r31's
sign-off figure exactly: 67.26 ps at ``u_iq_hdr0.storage[15][50]``, 16
register pins), 8 register clock pins read over 60 ps: the worst four
behind ``_229343__leaf3`` (75.48 ps at ``u_iq_hdr0.storage[12][25]``),
whose six registers stand at x 86 to 91 and 121 um with a dummy load of
the first tree (``clkload563``) on the same net, so the gate at their
centre (x 103.3) is 13 to 17 um from four of them. r31's 16 pins are
gone. The SRAM clock gate ``u_outq.u_rclk_gate.u_icg``, which the SRAM
step hangs on the level-2 net of ``clkbuf_2_1_0`` 131 um from that
buffer, reads 160.2 ps at its CLK pin (a gate, not a register pin, so
neither sign-off's clock-pin item nor the electrical limit of 320 ps
takes it).

A probe of the same reading with ``clkbuf_4_5__f_clk_lnk_tree`` and
``clkbuf_4_5__f_clk_lnk_tree_part1`` swapped to another flavour of the
same footprint (``replace_cell``, no routing):

.. list-table:: ``clk_lnk`` in ``func``, SS, r32 final database (ps)
   :header-rows: 1

   * - Flavour of the two buffers
     - Flops min / max / skew
     - With macro pins
   * - SLVT (as built)
     - 194.5 / 280.2 / 85.7
     - 85.7
   * - LVT
     - 200.2 / 280.2 / 80.0
     - 80.0
   * - RVT
     - 210.0 / 280.1 / 70.1
     - 72.3

Hold was not judged in that probe; such a swap delays the capture clock
of 692 registers by about 10 ps at the slow corner, and the final report's
hold is +6.00 ps.

.. image:: r32_routed.png

Next steps
----------

- Skew: an ECO step that gives the tree buffers above a domain's earliest
  registers a slower flavour while skew is over the limit and every hold
  check at both corners keeps its margin, for the link tree's two
  level-4 buffers above and the fabric's earliest macro pin.
- TT clock-pin slew: no dummy loads on leaf gate nets (the first tree is
  built without ``-dont_use_dummy_load``), and a leaf gate whose registers
  stand in groups far apart split like a heavy leaf.
- The SRAM step hangs ``u_outq.u_rclk_gate.u_icg`` 131 um from its new
  driver (160.2 ps at TT at its CLK pin): it should also weigh the wire.
- Mend the output-port hold step of ``route.tcl``.

Sign-off
--------

``signoff run --record -j 8`` on the final database (about 4,400 s, beside our
own checks):

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3982 s
           fail drop/VDD: 3.1094 % (at most 3), 21.8 mV at clkbuf_2_1_0_clk_lnk_tree (125.766, 134.73)
   OPEN  clocks       24 of 27 items passed, 4078 s
           fail slew/func/TT: 75.475 ps (at most 60), u_iq_hdr0.storage[12][25]$_DFFE_PP_/CLK; 8 of 35277 pins over
   OPEN  rtl          4 of 6 items passed, 2084 s
   SIGNOFF FAIL seamark_tl (not signed off): 24 passed; failed: ir; open: rtl, clocks, goals

Setup +5.63 ps and hold +2.55 ps (all 60 slack items), DRC, LVS,
electrical, routing and the rest pass; power 107.08 mW, cell area
26,617 um2. The IR drop peaks at the link tree's level-2 buffer, which now
drives its longer wires with no repeater. The rtl check: 4,265 of 35,603
registers unmatched, 53 undecided. Our own checks on the final database:
check-occ, check-x, check-scan (16 chains), check-scan-select,
check-slvt (7.5%) and check-floorplan pass; check-clocks fails on skew
(above) and shift insertion. r32 is not delivered; r31 stays.
