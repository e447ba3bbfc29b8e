r04: placement in the CI rehearsal, controllers and macros by the floorplan check
================================================================================

A clean checkout of commit ``407ec92`` ran ``.ci/run`` with an empty home
folder: sign-off of lock, design, bench, coverage and mutants, the flow
through detailed placement with eight threads, the floorplan check and
early sign-off. It passed in 38 minutes (exit 0). This run followed r02's
floorplan check failures: both clock controllers had been placed beside
``clk_scan``, four macros faced away from their logic, and three
unlegalized cells lay over the notch after global placement. The
controllers now sit in fixed rows beside ``clk_lnk`` and under ``clk_fab``,
both ROB banks and the inbound queue face east, and CI checks the
legalized placement.

.. code-block:: text

   synthesis 183,915 cells; global_place 1032 s; place 433 s
   ok   starting utilization 53.5% over 53076 um2 of rows, target 54%
   ok   clk_scan to u_occ_lnk 206.1 um, to u_occ_fab 209.7 um
   ok   19 macros checked for grid, notch, orientation and halo
   PASSED floorplan checks on .../3_place.odb
   SIGNOFF PARTIAL (early): sdc 32 of 32, constrained, placement pass;
   exceptions open (4 scan-port bounds match no path before scan)

Placed setup at the slow corner (``scripts/report_place.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - r02 (ps)
     - r04 (ps)
   * - ``clk_lnk``
     - -269.7
     - -214.0 (-24.1%)
   * - ``clk_fab``
     - -149.4
     - -107.5 (-10.7%)
   * - ``clk_ring``
     - +1604.0
     - +1633.3
   * - total negative slack
     - -1,187 ns
     - -487 ns

The RTL differs from r02 by the new receive parser and packetizer, which
explains most of the change. The FIFO head-entry paths of r02 remain (run
r03 shows their fix). Hold and the clock tree were not checked.
