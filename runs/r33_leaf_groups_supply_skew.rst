r33: leaf gates split at gaps, tree buffers on their straps, skew by flavour in the ECO stage
=============================================================================================

Run r33 is the fourth layout of the mended RTL (``896e8b3``), from r29's
placement, with the tree stage of ``be12b21`` and the ECO stage of
``74f9f20``. It works on issue 34 and on the two misses that r32 brought:
skew at SS over 80 ps (85.7 ps link, 80.6 ps fabric) and sign-off's
static drop over 3% (3.11% of VDD at the link tree's level-2 buffer
``clkbuf_2_1_0``), besides r32's 8 register clock pins over 60 ps of slew
at TT (75.48 ps).

The flow's stages ran at eight threads; probes and trials say their own.

Causes on r32
-------------

IR drop. Sign-off's drop map (``ir/VDD.voltage.csv``) falls by 9 mV along
one rail, from x 120.3 to 126.6 um at y 134.73, between the input-queue
memories ``gen_col[1]`` and ``gen_col[2]``: the core grid's M5 straps give
way to the memories' own grid over a memory and its halo, so the rail in
that channel takes its supply from one strap pair at x 121.4 alone, and
``clkbuf_2_1_0_clk_lnk_tree`` (BUFx24, 25.1 uW at TT in a probe, 16.2 uW
of it in switching its 8-load net) stood at its far end, 4.5 um from the
strap. r31's peak (2.15%, ``clkbuf_leaf_73``) was at a row's end too. Of
r32's 881 clock buffers, 74 stood more than 1.4 um of rail from their
supply by the measure below (a cell midway between two straps is at 1.35).

TT clock-pin slew. The eight pins over 60 ps hang on four leaf gates at x
103.3 um, at the right edge of the memory ``u_inq gen_col[0]`` (x 93.7 to
102.1), whose registers stand at x 86 to 91, left of that memory, and at
x 121: the registers' centre fell inside the memory and the legalizer put
the gate at its edge. The first tree's dummy loads (2,050 on leaf gate
nets) stayed where its leaf buffers had stood.

Skew. Routing spread the trees (r32's link tree read 75.2 ps at global
route, 85.7 ps on the final database), and the ECO stage had no step for
it.

Changes
-------

- Tree stage, ``cts_gates.tcl`` (``be12b21``): each leaf gate's registers
  are cut into groups: a group whose box spans more than 20 um is cut at
  its widest gap when that gap is over 10 um (a memory with its rows'
  halo is 10.5 um wide), and a group of more than 20 registers into equal
  parts. The gate goes to the first group's centre and each further group
  gets a copy at its own. The first tree's dummy loads on gate nets go.
  On r32's tree this split 269 gates by 299 copies.
- Tree stage, ``cts_supply.tcl`` (``be12b21``): each clock buffer's rail
  feed is measured along its row as the straps reachable without crossing
  a memory, a*b/(a+b) for straps on both sides at a and b um, the
  distance for one side; a buffer over 1.4 um moves onto its nearest
  reachable VDD strap before the tree stage's repair and legalization.
- ECO stage, ``eco_swap.tcl`` (``74f9f20``): while a fast domain's spread
  in ``func`` at SS is over 78 ps (check-clocks' own measure, through the
  SDC's clock arrival procedures), the tree cell above the earliest clock
  pin, from the root down, whose branch ends 12 ps or more before the
  latest pin, takes its next slower flavour (same layout), kept only if
  the spread falls, worst hold keeps 2 ps (or its value before) and worst
  setup keeps -5 ps. On r32's cleaned database (trial, four threads):
  ``clk_lnk`` 85.7 to 73.3 ps (``clkbuf_4_5__f_part1`` to RVT,
  ``clkbuf_4_5__f`` to LVT), ``clk_fab`` 80.6 to 70.0 ps
  (``clkbuf_2_0_0`` to LVT), setup +5.62 ps and hold +0.97 ps in that
  session after the setup swaps.

Tree stage
----------

``make finish NUM_CORES=8`` at ``be12b21`` (tree stage 2,351 s):

.. code-block:: text

   CTS: 458 clock gates become 2898 leaf gates, 1264 cells removed, 0 kept as leaves and resized to ICGx5_ASAP7_75t_SL
   CTS: 2050 dummy loads taken off the leaf gates' nets
   CTS: 2569 leaf gates moved to their registers' centre
   CTS: 329 leaf gates split into groups by 349 copies
   CTS: clk_lnk_tree rebuilt over 1580 leaf drivers, 360 upper buffers removed
   CTS: clk_fab_tree rebuilt over 2006 leaf drivers, 199 upper buffers removed
   CTS: 60 clock buffers moved onto a strap of their rail
   CTS: worst rail feed of a clock buffer 4.51 um (limit 1.40)
   worst slack max -5.99
   worst slack min -48.84

Every buffer that the supply step moved ended at most 1.16 um of rail
from its supply after legalization, ``clkbuf_2_1_0_clk_lnk_tree`` among
them. Eight buffers stood over a memory before legalization, where the
step finds no reachable strap, and it left them; three of them
(``clkbuf_leaf_18_clk_fab_tree``, ``clkbuf_leaf_56_clk_fab_tree`` and
``clkbuf_4_1__f_clk_fab_tree_part1``, BUFx24) ended 3.5 to 3.7 um of
rail from their supply at the memories' upper edges, and the stage's last
line, read on the legalized cells, gives 4.51 um. The step runs once,
before legalization, and does not look again after it.

check-clocks' script on the tree stage's database (estimated wires,
``func``, slow corner; r32's on its own tree database):

.. list-table:: Tree stage, ``func``, SS, estimated (ps)
   :header-rows: 1

   * - Domain
     - r32 min / max / skew
     - r33 min / max / skew
   * - ``clk_lnk``
     - 203.2 / 264.5 / 61.3
     - 213.3 / 289.7 / 76.3
   * - ``clk_fab``
     - 235.6 / 308.3 / 72.8
     - 230.6 / 305.5 / 74.9

The link tree is later than r32's by 25 ps at its latest register: most
of its level-4 branches reach their registers 10 to 20 ps later (probe of
the second tree's database by level-4 branch), with 149 more leaf drivers
under it (1,580 against 1,431) after the split. Not traced further.

Global route and detailed routing
---------------------------------

Global route (2,274 s): no overflow (27.39% of the resources), 17 port
hold buffers and one chain cell trimmed, setup +3.30 ps and hold +11.92
ps (in-flow report, merged constraints, both corners).

Detailed routing (5,728 s for the stage, 1 h 24 min in the router, peak
47.8 GB with up to 7 GB of swap): no violation after the fifth iteration,
1,754,853 vias.

ECO stage: stopped
------------------

The ECO stage's first session stopped on its check of undriven inputs:

.. code-block:: text

   ECO: cells with an undriven input that do work:
     _229317__leaf8 (ICGx5_ASAP7_75t_SL): 1 of 3 inputs undriven, drives 1 nets
   Error: eco.tcl, 71 ECO: 1 cells with undriven inputs drive a load

The gate's CLK pin had no net from the second tree on. On the first
tree's database, ``_229317__leaf8`` and ``_229311__leaf8`` stood at the
same place (66.274, 90.860 um), the centres of their two registers each,
both on ``clk_lnk_tree``; run alone on that database, the second tree's
``clock_tree_synthesis`` kept one of the two sinks and left the other's
clock pin unconnected, with no message. Two registers
(``u_iq_hdr1.storage[6][61]`` and ``[66]``) hang on that gate. ``14e469a``
moves a leaf driver that shares its place with another one site right
before the second tree; on the same database that moved one gate, and the
builder then clocked every leaf gate. The whole layout has not been run
at that commit, so r33 is not a database to hand off and was not signed
off.

Probe: the rest of the flow with the gate left unclocked
--------------------------------------------------------

To see what the other changes do, the ECO stage and finish ran on r33's
routed database in a scratch copy whose ECO check reports the gate and
goes on (eight threads; not a database to hand off: two registers have no
clock there). The ECO stage's new skew step:

.. code-block:: text

   ECO: clk_lnk skew 99.1 ps in func at the slow corner (244.7 to 343.8), 14403 clock pins
   ECO: clkbuf_4_5__f_clk_lnk_tree_part1 to BUFx24_ASAP7_75t_L (369 clock pins below): clk_lnk skew 99.1 to 93.0 ps, hold 4.82 ps, setup -8.78 ps
   ECO: clkbuf_4_5__f_clk_lnk_tree_part1 to BUFx24_ASAP7_75t_R (369 clock pins below): clk_lnk skew 93.0 to 90.7 ps, hold 4.90 ps, setup -8.78 ps
   ECO: clkbuf_4_5__f_clk_lnk_tree to BUFx24_ASAP7_75t_L (301 clock pins below): clk_lnk skew 90.7 to 86.4 ps, hold 2.48 ps, setup -8.78 ps
   ECO: clkbuf_2_0_0_clk_lnk_tree to BUFx24_ASAP7_75t_L kept back: skew 84.1 ps, hold 1.91 ps, setup -8.78 ps
   ECO: u_rob1.u_wclk_gate.u_icg to ICGx4_ASAP7_75t_L (4 clock pins below): clk_lnk skew 86.4 to 84.1 ps, hold 2.45 ps, setup -8.78 ps
   ECO: clkbuf_4_5__f_clk_lnk_tree to BUFx24_ASAP7_75t_R kept back: skew 82.2 ps, hold -2.89 ps, setup -8.78 ps
   ECO: clkbuf_leaf_92_clk_lnk_tree to BUFx24_ASAP7_75t_L (83 clock pins below): clk_lnk skew 84.1 to 82.1 ps, hold 2.45 ps, setup -8.78 ps
   ECO: clkbuf_leaf_82_clk_lnk_tree to BUFx24_ASAP7_75t_L (35 clock pins below): clk_lnk skew 82.1 to 81.6 ps, hold 2.45 ps, setup -8.78 ps
   ECO: clk_lnk skew 81.6 ps: no tree cell above its earliest pin can take a slower flavour
   ECO: clk_fab skew 63.7 ps in func at the slow corner (253.1 to 316.7), 19724 clock pins
   ECO: 33 pins over their slew limit, 2 drivers swapped to SLVT, 32 pins over after
   worst slack max 7.16
   worst slack min 2.45

The step took the link tree from 99.1 to 81.6 ps and stopped: it works
on one earliest pin at a time, and the cells above the next earliest
pins either gained under 0.5 ps or broke the hold floor. The final
report gives setup +9.64 ps and hold +2.45 ps. 32 pins miss the slew
limit at SS (up to 349.9 ps against 320): one placement buffer,
``place24294`` (BUFx10, SLVT), drives 102 loads over 24 by 6 um, which
r32's tree stage had split behind ``load_slew52029``; the tree stage's
repair on estimated wires saw it within its margin here.

check-clocks' script on the probe's final database with the flow's
final parasitics, slow corner (on r31's and r32's final databases this
reading equalled ``make check-clocks`` with sign-off's parasitics):

.. list-table:: r33 probe, SS (ps), ``clk_lnk`` / ``clk_fab``
   :header-rows: 1

   * - Mode
     - Insertion
     - Skew
   * - ``func``
     - 313.3 / 286.7
     - 81.6 / 63.7
   * - ``capture``
     - 344.1 / 317.1
     - 81.6 / 63.7
   * - ``shift``
     - 411.5 / 402.1
     - 67.8 / 61.8

With TT Liberty and the same parasitics, no register clock pin reads
over 60 ps; four clock-gate CLK pins do (71.5 ps at the leaf gate
``_229572__leaf3``, 61.6 to 66.8 ps at three SRAM clock gates), which
sign-off's clock-pin item does not take.

Sign-off's ir check alone on the probe's final database (``signoff run
--only ir`` in a scratch configuration, 701 s):

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 701 s
           fail drop/VDD: 3.0536 % (at most 3), 21.4 mV at clkbuf_2_1_0_clk_lnk_tree (125.766, 134.19)
   drop/VSS: 2.2327 % (at most 3), 15.6 mV at hold29048 (125.793, 133.92)

The peak is at the same spot as r32's. r33's ``clkbuf_2_1_0`` stood at x
126.8, in the halo of ``u_inq gen_col[2]``, when the supply step ran, so
the step found no reachable strap and left it, and legalization then put
it at x 124.96, the far end of the channel's rail. ``127f5ec`` runs the
step again on the legal placement and legalizes once more: on r33's
tree-stage database that moved 18 buffers, ``clkbuf_2_1_0`` to x 120.64
beside its strap; three BUFx24 at the rob memories' upper edges stay at
3.66 um of rail (no layout run at that commit).

.. image:: r33_routed.png

The picture is of r33's routed database (route stage), before the ECO
stage.

Next steps
----------

- Run the flow of ``127f5ec`` (tree stage with leaf drivers kept apart and
  the supply step again after legalization) to GDS and through a whole
  sign-off run.
- Skew step: work on all pins below the target, not only the single
  earliest, and take small gains; the link tree's latest branches could
  also take a faster flavour where they are not SLVT.
- Supply step: three BUFx24 at the rob memories' upper edges keep 3.66 um
  of rail after the second pass (``127f5ec``); their rows need another
  place or strap.
- Slew at SS: the tree stage's repair on estimated wires left
  ``place24294`` with 102 loads; the ECO stage needs a routed repair for
  such a net, or the tree stage a margin that catches it.
- Find why r33's link tree reaches its latest register 25 ps later than
  r32's at the tree stage, which leaves ``capture`` 6 ps under 350.

Tree stage of ``127f5ec`` (run r34, tree stage only)
----------------------------------------------------

``make cts NUM_CORES=8`` at ``56811bd`` (tree stage of ``127f5ec``,
1,975 s), to see both mends in the flow before a whole layout run:

.. code-block:: text

   CTS: clk_lnk_tree rebuilt over 1580 leaf drivers, 360 upper buffers removed, 1 moved off a place another leaf driver holds
   CTS: clk_fab_tree rebuilt over 2006 leaf drivers, 199 upper buffers removed, 0 moved off a place another leaf driver holds
   CTS: 60 clock buffers moved onto a strap of their rail
   CTS: 18 clock buffers moved onto a strap of their rail after legalization
   CTS: clkbuf_2_1_0_clk_lnk_tree (BUFx24_ASAP7_75t_SL) rail feed 4.51 um, 0.19 um after legalization
   CTS: worst rail feed of a clock buffer 3.66 um (limit 1.40)
   worst slack max -8.92
   worst slack min -48.65

Every leaf gate's clock pin has a driven net after the second tree (the
controllers' pulse gates hang on the clock ports), and
``clkbuf_2_1_0_clk_lnk_tree`` stands 0.19 um of rail from its supply.
The three BUFx24 at the rob memories' upper edges keep 3.53 to 3.66 um.
Global route and the rest were not run in this session.
