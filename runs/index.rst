Seamark-TL runs
===============

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01
     - ``8950094``
     - synthesis
     -
     -
     -
     -
     -
     - 238,929
     - 30,100
   * - r02
     - ``4bfa166``
     - detailed placement
     - -269.7 (clk_lnk), -149.4 (clk_fab)
     - -1,187
     - not checked
     - not routed
     - not routed
     - 189,696
     - 24,281

   * - r03
     - ``b347342`` with a trial patch
     - global placement
     - -245.8 (clk_lnk), -191.0 (clk_fab)
     - -590
     - not checked
     - not routed
     - not routed
     - 185,229
     -

   * - r04
     - ``407ec92``
     - detailed placement (CI rehearsal)
     - -214.0 (clk_lnk), -107.5 (clk_fab)
     - -487
     - not checked
     - not routed
     - not routed
     - 183,915
     - 28,200 (with buffers)

   * - r05
     - ``85261f6``
     - detailed placement
     - -177.4 (clk_lnk), -149.6 (clk_fab)
     - -351
     - not checked
     - not routed
     - not routed
     - 128,203
     - 18,498 (standard cells)

   * - r06
     - ``2490d8c``
     - detailed placement
     - -172.4 (clk_lnk), -182.4 (clk_fab)
     - -449
     - not checked
     - not routed
     - not routed
     - 130,459 (synthesis)
     -

   * - r07
     - ``7430eb0``
     - detailed placement
     - -153.8 (clk_lnk), -58.1 (clk_fab)
     - -80
     - not checked
     - not routed
     - not routed
     - 131,842
     - 18,982 (standard cells)

   * - r08
     - ``0271aac``
     - detailed placement
     - -33.0 (clk_lnk), -22.1 (clk_fab)
     - -9.2
     - -19.7 (FF, ideal clocks)
     - not routed
     - not routed
     - 128,043
     - 18,846 (standard cells)

   * - r09
     - ``18eef27`` with the scan hooks of ``14ba2a3``
     - detailed placement, scan stitched
     - -153.6 (clk_lnk), -77.3 (clk_fab)
     - -30
     - not checked
     - not routed
     - not routed
     - 33,805 scan flops
     -

   * - r10
     - ``0ec1b18``
     - detailed placement, scan stitched
     - -113.1 (clk_lnk), -25.6 (clk_fab)
     - -30
     - not checked
     - not routed
     - not routed
     - 34,105 scan flops
     -

   * - r11
     - ``74b5d31``
     - clock tree built, stopped in repair
     - -212.7 (before repair)
     - -162
     - -148.0 (before repair)
     - not routed
     - not routed
     - 34,112 scan flops
     -

   * - r12
     - ``f445fee``
     - detailed placement, scan stitched (CI rehearsal)
     - -50.0 (clk_lnk), -81.2 (clk_fab)
     - -37
     - -15.9 (FF, ideal clocks)
     - not routed
     - not routed
     - 132,571
     - 22,138 (standard cells)

   * - r13
     - ``92abeb8``
     - detailed placement with timing repair
     - +0.9 (clk_lnk), -1.1 (clk_fab)
     - -0.006
     - -15.2 (FF, ideal clocks)
     - not routed
     - not routed
     - 132,571
     -

   * - r14
     - ``92abeb8``
     - clock trees and repair
     - -0.4
     - -0.0004
     - -47.4 (both corners, scan inputs)
     - not routed
     - not routed
     - 5,401 hold buffers added
     -

   * - r15
     - ``92abeb8``
     - global route; detailed route stopped (DRT-0255, 44 nets)
     - +0.01 (global route)
     - 0.00
     - +9.1 (global route)
     - 0
     - not routed
     - 1,985 more hold buffers
     -

   * - r16
     - ``33cd20c``
     - global route; detailed route stopped (DRT-0255, same 44 nets)
     - -0.5 (global route)
     - -0.001
     - +9.3 (global route)
     - 0
     - not routed
     - 2,312 and 1,789 hold buffers
     -

   * - r17
     - ``394471a``; notch pins by ``flow/eco_notch_pins.tcl`` of ``f7d2c23``
     - global route; detailed route stopped twice (DRT-0255: 10 notch pins; then 51 top and notch pins after the pin script)
     - -1.5 (global route)
     - -0.002
     - +8.3 (global route)
     - 0
     - not routed
     - 4,403 and 1,734 hold buffers
     -

   * - r18
     - ``c072c9e``; top-edge pins on M5 by ``flow/eco_pins.tcl`` of ``cd3ebdb``
     - GDS; detailed routing with 0 violations; whole sign-off run: 19 pass, 4 pass once their rows go, 6 open
     - -49.5 (final report, extracted); -7.3 at global route
     - -3.465
     - -3.6 (final report)
     - 0
     - 0 (detailed routing); sign-off drc passes
     - 1,346 and 1,882 hold buffers
     -

   * - r19
     - ``0a1d9ce`` (stages through route), ``6a5f2fb`` and ``f2bd87a`` (ECO stage); built by ``make``
     - routed with 0 violations; the ECO stage's routing stopped (DRT-1231); sign-off trial before the ECO: ir passes
     - -14.4 (final report and sign-off, before the ECO)
     - -0.279
     - -2.7
     - 0
     - 0 (detailed routing)
     - 1,887 hold buffers at global route; 1,583 in the ECO
     -
   * - r19, whole sign-off run
     - ``639ac6b`` (constraints, RTL of ``f445fee``), final database without timing edits
     - SIGNOFF FAIL: 22 pass; ir fails only on its stale row (2.18%, 1.87%); open slack, electrical, clocks, rtl, goals
     - -14.4 (func, capture, SS)
     - -0.279
     - -2.7 (FF); shift -120.3 (scan_in[7])
     - 0
     - sign-off drc passes
     - 122,342 (sign-off count)
     - 24,951
   * - r19, ECO with merged constraints
     - ``d9bd89e`` to ``639ac6b`` (ECO sessions, by hand)
     - edits made (setup +34 ps, hold -72 ps at global-route parasitics); routing stopped twice (DRT-1231, then about two million violations)
     -
     -
     -
     -
     - not routed
     - 11,146 hold buffers
     -
   * - r20
     - ``6945de1`` (flow), RTL of ``f445fee``; built by ``make`` through global route
     - global route; detailed routing killed for memory at 90% of its first round
     - -7.40 (global route, merged SDC)
     - -0.032
     - -18.56 (shift, FF, two AXI inputs)
     - 0 (26.2% usage)
     - not routed
     - 1,283 hold buffers after the trees, 5 at global route
     -
   * - r21
     - ``4cf1fbd`` (flow), RTL of ``bd02fdb``; ``make finish`` from an empty build folder
     - routed, GDS, whole sign-off run (22 pass; crossings failed on stale names, passes corrected)
     - -69.0 (signoff, func and capture, four ROB release tags behind hold cells)
     - -0.202
     - +6.1 (signoff, every mode and corner)
     - 0 (27.0% usage)
     - 0 after six routing rounds; sign-off drc passes
     - 125,889 (sign-off count)
     - 26,531

   * - r22
     - ``e9bc6ec``, RTL of ``bd02fdb``; ``make finish`` from an empty build folder on a new machine
     - routed, GDS, whole sign-off run (22 pass; open: slack, electrical, clocks, rtl, goals)
     - -42.4 (signoff, func and capture, atomic unit result)
     - -3.834
     - -14.6 (signoff, FF, scan-in pins in the link domain)
     - 0 (27.6% usage)
     - 0 after detailed routing; sign-off drc passes
     - 169,174 (instances in 6_final.odb, as the picture script counts them)
     - 27,731
   * - r23
     - ``b0116e9``, RTL of ``bd02fdb``; ``make finish`` from an empty build folder, then the threshold-voltage ECO and finish of ``92b87bd`` by their ORFS commands
     - routed, GDS, whole sign-off run (21 pass; failed: drc, clocks on a stale pending row; open: slack, electrical, rtl, goals)
     - +4.3 (signoff, every mode); flow's final report +5.68 after 8 swaps, -12.25 before
     - 0 (-0.017 before the swaps)
     - -9.0 (signoff, shift, FF, one port path)
     - 0 (27.65% usage)
     - 0 after detailed routing; sign-off drc 9 V1.S.2 markers at leaf clock gates
     - 169,636 (instances in 6_final.odb, as the picture script counts them)
     - 27,816
   * - r24
     - ``63a271f``, RTL of ``bd02fdb``; ``make finish`` from global placement over r23's synthesis
     - global route; detailed routing killed for memory after 40 min
     - -35.72 (global route, after 11 port hold buffers)
     - -0.036 (global route)
     - -22.82 (global route, shift, port path)
     - 0 (27.64% usage)
     -
     -
     -
   * - r24c
     - ``b73bafa`` (port hold at the pin with the most setup slack), from r24's tree: the tree stage's repair and global route by their ORFS commands
     - global route
     - +3.23 (global route)
     - 0
     - +13.36 (global route)
     - 0 (27.64% usage)
     -
     -
     -
   * - r25
     - ``341ce49``, RTL of ``bd02fdb``; every stage by ``make`` from an empty build folder (ICGx5 leaf gates, tree trial 2, ``-nofsm``)
     - GDS; detailed route ended with 12 Rect Only markers on M5 (``clk_scan`` feed rule)
     - -4.17 (final report; -4.54 at global route)
     - -0.004 (final report)
     - -6.51 (final report, FF, one scan hop); +14.66 at global route
     - 0 (26.93% usage)
     - 12 (router, M5 Rect Only)
     - 168,029 (final report, without fill, taps, ties and macros)
     - 26,570 (the same cells and the ties)
   * - r26
     - r25's routed database (``341ce49``) through the ECO stage of ``b1fd30b`` and finish
     - GDS; feed rule at the layers' widths, 30 threshold swaps, one port route rebuilt, all without the router
     - -4.17 (final report); +0.66 at sign-off
     - -0.004 (final report)
     - +3.87 (final report); +1.12 at sign-off
     - (r25's routes)
     - 0 in sign-off's DRC windows
     - 168,029
     - 26,570

   * - r27
     - r25's routed database (``341ce49``) through the ECO stage of ``135dd30`` (routed ECO on) and finish
     - GDS; 5 leaf gates moved, 6 slew and 1 hold buffers, 29 nets routed in a scratch copy with the others held as special wires
     - -39.47 (final report, two leaf gate enables)
     - -0.101 (final report)
     - +5.64 (final report)
     - (r25's routes, 29 nets routed again)
     - 43,526 markers in sign-off's windows (ordered wires); LVS: 3 shorts
     - 168,036 (final report, as r26's count)
     - 26,572
   * - r28
     - r25's routed database (``341ce49``) through the ECO stage and finish of ``b5333d7``, by ``make finish``
     - GDS; the same DEF and netlist as r26
     - -4.17 (final report, as r26)
     - -0.004
     - +3.87
     - (r25's routes)
     - (r26's)
     - 168,029
     - 26,570
   * - r29
     - ``e7d2fd9`` to placement, ``6da924c`` from the tree stage; RTL of ``896e8b3`` (the seven function mends)
     - global route
     - -56.68 (AXI target port paths after 128 port hold buffers)
     - -0.346
     - -13.52
     - 0 (27.38% usage)
     - not routed
     - 168,567 (without taps, ties and macros)
     - 26,566
   * - r30
     - r29's placement with a repeater on first-level tree wires over 100 um (trial, not kept)
     - tree stage, stopped
     - -14.56 (tree stage)
     - -0.135
     - -126.46 (tree stage)
     - not routed
     - not routed
     -
     -
   * - r31
     - ``47ead19`` (tree stage, D2), ``2e8af70`` (global route; -33.29 ps at ``43a5aed``), ``decbf96`` (detailed route), ``aa4c6bd`` (ECO stage, finish); RTL of ``896e8b3``, r29's placement
     - GDS, whole sign-off runs; delivered
     - +0.75 at global route; -13.21 after routing, +5.60 (final report), +5.58 at sign-off
     - 0
     - +13.53 at global route; +1.89 (final report), +1.90 at sign-off
     - 0 (27.43% usage)
     - 0 (router); 0 in sign-off's DRC
     - 170,074
     - 26,632
   * - r32
     - ``f8760b4`` (tree stage to finish); RTL of ``896e8b3``, r29's placement
     - GDS, whole sign-off run (SIGNOFF FAIL on ir); not delivered
     - +4.29 at global route; -4.89 after routing, +5.63 (final report), +5.63 at sign-off
     - 0
     - +13.32 at global route; +6.00 (final report), +2.55 at sign-off
     - 0 (27.59% usage)
     - 0 (router); 0 in sign-off's DRC
     -
     - 26,617
   * - r33
     - ``be12b21`` (tree stage to route), ``74f9f20`` (ECO stage); RTL of ``896e8b3``, r29's placement
     - routed; ECO stage stopped on a leaf gate without a clock (mended in ``14e469a``, not run); probe to GDS with that gate unclocked
     - +3.30 at global route; +9.64 (probe's final report)
     - 0
     - +11.92 at global route; +2.45 (probe's final report)
     - 0 (27.39% usage)
     - 0 (router)
     -
     -

Records: r01 (first synthesis), r02 (trial placement), r03 (registered FIFO
head entries, a trial not merged), r04 (placement of the CI rehearsal), r05 (inferred clock gates), r06 (registered header FIFO heads), r07
(link-side paths), r08 (placed setup within 5%), r09 (scan chains), r10 (two FIFO head entries), r11 (first clock trees, stopped in repair), r12 (CI rehearsal with scan), r13 (timing repair at the end of placement), r14 (clock trees with the gates at the leaves), r15 (first route, stopped in detailed routing), r16 (split tree nets, second route attempt), r17 (memories on the pin grid, notch pins inside the die, third route attempt), r18 (SRAM gates up the tree, top-edge pins on M5, first routed database and GDS, whole sign-off run), r19 (rebuilt by make with the denser top grid, ECO stage for timing, whole sign-off run, ECO with the merged constraints), r20 (merged constraints, fixed outline, trees at their branch points, through global route), r21 (first layout of the frozen RTL, hold met after routing, whole sign-off run), r22 (shift exception between the link and fabric trees, larger leaf gates, the port budgets' reference read before the parasitics, whole sign-off run), r23 (constraints after the parasitics, slew repair at the tree, threshold-voltage ECO, whole sign-off run), r24 (scan port buffers, port hold overshoot at global route, stopped in detailed routing; r24c, the port hold step at the pin with the most setup slack, timing met at global route), r24 tree trials (a shorter clock tree at the tree stage), r25 (ICGx5 leaf gates and the shorter tree from synthesis, Rect Only markers on the scan feed, first whole sign-off run on it in the r26 record), r26 (metal-only ECO on r25's routed database, a routed ECO stopped for memory), r27 (routed ECO in a scratch copy, and make against r25; r28, make's ECO and finish from r25's route stage, is r26 again), r29 (first layout of the mended RTL, to global route, port hold on the AXI target's inputs, a register left without a clock by the tree stage, and the r30 tree trial), r31 (port hold chains at the tree stage, split tree nets, hold-cell trim at global route, with trials A to D3; routed, SLVT hold cells in the ECO stage, whole sign-off runs, delivered), r32 (tree buffer distance, leaf gates at their registers, tree nets cut by count, trials t1 to t6; GDS, whole sign-off run, SIGNOFF FAIL on ir), r33 (leaf gates split at gaps, clock buffers on their straps, skew swaps in the ECO stage; routed, ECO stage stopped on a gate without a clock, probe to GDS; with run r34, the tree stage of ``127f5ec`` alone).

RTL freeze was declared at the RTL of ``f445fee``, which runs r12 to r20
placed and routed unchanged, and moved to ``bd02fdb`` (six-entry W buffer,
paired registers and constant header bits removed), whose first layout is
run r21. Later RTL changes need a reason from a
report, a review or a failing test. The seven function mends at
``896e8b3`` each have a testbench case that fails on the RTL of
``bd02fdb``, and r29 is their first layout.
