r12: placement of the CI rehearsal, scan and the second packetizer round
========================================================================

A clean checkout of commit ``f445fee`` ran ``.ci/run`` with an empty home
folder: sign-off of lock, design, bench, coverage and mutants, the flow
through detailed placement with scan chains on eight threads, the
floorplan check and early sign-off of the placed database.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 300 s
      132981 2.39E+04 cells
   Floorplan: cells 21645 um2, macros 4869 um2, utilization 52.9%
   Scan: 34112 flops swapped for their scan twins, 24 left unscanned
   synth 201 s; floorplan 113 s; global_place 611 s; place 350 s
   ok   starting utilization 53.0% over 50132 um2 of rows, target 54%
   ok   16 scan chains over 34112 scan flops
   PASSED floorplan checks

Placed setup at the slow corner (``scripts/report_place.tcl``), hold at
FF with ideal clocks:

.. code-block:: text

   clock clk_lnk  period   888.9 ps  worst setup slack    -50.0 ps ( -5.6% of period)
   clock clk_fab  period  1000.0 ps  worst setup slack    -81.2 ps ( -8.1% of period)
   clock clk_ring period  4000.0 ps  worst setup slack   1652.6 ps ( 41.3% of period)
   tns max -36584.33
   worst hold slack    -15.9 ps (FF)
   cell_share: pass, SLVT share 4.0% is within 35%

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
   * - ``clk_lnk`` worst setup (ps)
     - -113.1
     - -50.0 (-5.6%)
   * - ``clk_fab`` worst setup (ps)
     - -25.6
     - -81.2 (-8.1%)
   * - total negative slack (ns)
     - -29.8
     - -36.6

The packetizer's class select and the credit pools are no longer the worst
link paths; the link domain is 6 ps outside 5% of its period, at a header
FIFO head register and the packetizer. The fabric domain lost 56 ps
although its RTL did not change: this placement (eight threads, a slightly
different netlist on the link side) put the target port's write acceptance
further from the write tracker and the outbound queue writer. That path
runs from ``u_axi_target.cur_len`` through the last-beat decode into the
write tracker's slot allocation (``bid``, 635 endpoints) and into the
outbound data register (``wdata_q``, fanout 16, 36 and 47 after buffering).
It is the next RTL change: register the last-beat decode.

Not checked here: the clock tree (run r11) and routing.
