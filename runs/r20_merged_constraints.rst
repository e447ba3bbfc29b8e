r20: merged constraints, fixed outline, trees rebuilt at their branch points
============================================================================

Run r20 is ``make global-route NUM_CORES=8`` from a clean build folder on
the RTL of ``f445fee`` (unchanged through ``639ac6b``), with the flow of
``6945de1``: one implementation SDC for the three modes
(``constraints/flow.sdc``), the outline fixed at 302.40 x 231.12 um,
chains that end on flops that reset sets, a clock buffer ahead of each
controller's own flops, second-tree buffers moved to their loads' centre,
and a setup margin of 15 ps at global route with a hold margin of 15 ps.
Stage times at eight threads: synthesis 222 s, floorplan 36 s, global
placement 7 min, placement 2 min, trees 48 min (38 of them in repair),
global routing 45 min. Detailed routing then ran by hand with the route
stage's own targets (``do-5_2_route do-5_3_fillcell do-5_route``), since
main's RTL had moved on by then (``bd02fdb``) and ``make route`` would
have started again from synthesis.

Two starts were stopped. The first read the merged SDC without the
disabled raw route, and a probe showed 84 ps hold misses at every input
port, launched on one route through the controller and captured on the
other. The second stopped in the tree stage: the SRAM gate step found no
flop window, because each scanned register now carries clk_scan as well;
its reports and the insertion report now hold clk_scan off at the muxes
while they measure.

Constraints
-----------

The flow's own reports time all three modes from one SDC. A shift path
from a scan port and a capture path through a controller, both from the
tree stage's database (placement estimate, slow corner):

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by clk_scan)
   Endpoint: u_fabric.u_axi_target.err_total[5]$_SDFF_PN0_
   -71.72   slack (VIOLATED)                  (hold, before repair)

   Startpoint: u_link.u_rx_parse.in_tc[0]$_DFF_P_
   Endpoint: _225449__leaf3 (rising clock gating-check end-point clocked by clk_lnk)
      0.00    0.00   clock clk_lnk (rise edge)
     26.23   39.11 ^ u_occ_lnk.u_pulse_gate/GCLK (ICGx1_ASAP7_75t_R)
     31.97   71.08 ^ u_occ_lnk.u_scan_mux/Y (AO22x2_ASAP7_75t_R)
     42.18  113.25 ^ u_occ_lnk.u_test_mux/Y (AO22x2_ASAP7_75t_R)
   -46.93   slack (VIOLATED)                  (setup, before repair)

At global route the scan ports and the ring outputs no longer show among
the worst hold paths of either corner (r18 and r19 missed by 120 to 126 ps
and 74 ps there at sign-off, with the functional SDC in the flow).

Clock trees
-----------

The late tail of r18 and r19 came from one level-5 buffer of each second
tree, placed by the builder at the notch's corner, feeding nine level-7
buffers 100 um away above the notch (92 to 114 ps for that stage against
about 30 elsewhere; probe of r19's tree database). The branch-point step
moves each such buffer to the centre of its loads, deepest level first
(29 moved, 10 left where a macro or the notch is). Flop arrivals at the
slow corner (the fast clocks through the pulse gate, as in capture):

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_fab spread (ps)
     - clk_lnk spread (ps)
     - clk_fab mean (ps)
     - clk_lnk mean (ps)
   * - r19, second tree (raw route)
     - 102.7
     - 101.7
     - 321.3
     - 316.9
   * - r20, second tree
     - 65.7
     - 68.4
     - 369.3
     - 378.8
   * - r19, global route
     - 112.8
     - 104.9
     - 335.5
     - 329.3
   * - r20, global route
     - 69.2
     - 74.2
     - 386.9
     - 394.0

The r20 means include the pulse gate and the scan mux (about 60 ps), which
func does not pass. The spread is still above the 60 ps aimed at for the
placement estimate; the worst remaining leaf nets (a level-7 buffer with
26 loads and 64 fF in the fabric tree) are next.

Timing at global route
----------------------

.. code-block:: text

   Total          6985645       1829278           26.19%             0 /  0 /  0
   repair_timing -setup_margin 15 -hold_margin 15 -repair_tns 10 -verbose
   [INFO RSZ-0094] Found 2406 endpoints with setup violations.
   [INFO RSZ-0046] Found 618 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -7.40
   worst slack min -18.56
   tns max -32.43

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (functional SDC)
     - r20 (merged SDC)
   * - Setup, worst (slow)
     - -7.26 ps
     - -7.40 ps (u_atomic.result[0])
   * - Hold, worst
     - +8.68 ps (func only)
     - -18.56 ps (shift, fast corner, tgt_arlen into u_ar_buffer.tail[3])
   * - Overflow
     - none
     - none

The setup margin did not move the worst paths: the atomic unit's result
registers and one credit pool register stay within 8 ps of their period,
as in r19. Hold repair stops on the two AXI input ports whose registers
sit on the fabric tree's late tail (a capture clock 60 ps after the mean
that the port budget counts from). The tree stage's hold repair found
24,893 endpoints inside the 15 ps margin, mostly scan inputs between
neighbours on a chain, and inserted 1,283 buffers before it stopped on
the same ports.

Detailed routing
----------------

Detailed routing started from this global route at eight threads while
the whole sign-off run of r19 ran beside it. It reached 90% of its first
round (27,911 violations, in line with r19's first round) and was then
killed by the kernel for memory:

.. code-block:: text

   Out of memory: Killed process 19671 (openroad.bin) total-vm:48856844kB, anon-rss:36086252kB

It ran again alone from the same global route and converged as r19's
had (r19: 53,065 then 6,583), but was stopped at 40% of its third round
so that the work could land within the session; r20 still has no routed
database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55928.
   [INFO DRT-0199]   Number of violations = 6720.
       Completing 40% with 5767 violations.

Its routing needs the machine to itself and about 1 h 40 min.
Not done in this run: routing, the routed ECO (its routing on r19 did not
come out clean, see the r19 record), sign-off on the routed database, and
our own checks on its final netlist. Our four-state check passed on its
placed netlist (4 of 4 resets), so every ``scan_out`` is now known after
reset.
