r08: placed setup within 5% of each period
==========================================

Built on commit ``0271aac`` through detailed placement with six threads.
Against r07 it carries the record's answer load without the packetizer's
free, the credit counts by selection, the receive parser reading its
per-peer tables a cycle ahead, and the packetizer's flit state and credit
take from flops.

.. code-block:: text

   Clock gates inferred: (as r07)
      130756 2.37E+04 cells
   synth 226 s; floorplan 100 s; global_place 458 s; place 326 s
   clock clk_lnk  period   888.9 ps  worst setup slack    -33.0 ps ( -3.7% of period)
   clock clk_fab  period  1000.0 ps  worst setup slack    -22.1 ps ( -2.2% of period)
   clock clk_ring period  4000.0 ps  worst setup slack   1697.5 ps ( 42.4% of period)
   tns max -9166.88
   corner FF: worst hold slack -19.7 ps, tns min -5637.77
   cell_share: 129469 standard cells, 4909 SLVT (3.8%)
   PASSED floorplan checks

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - ``clk_lnk`` worst setup (ps)
     - -153.8
     - -33.0 (-3.7%)
   * - ``clk_fab`` worst setup (ps)
     - -58.1
     - -22.1 (-2.2%)
   * - total negative slack (ns)
     - -80
     - -9.2
   * - hold at FF (ps)
     - not checked
     - -19.7

Remaining setup paths:

.. code-block:: text

   clk_lnk  u_link.u_rx_parse       -33.0    797
   clk_lnk  u_oq_hdr2               -23.2      6
   clk_lnk  u_link.u_packetizer      -7.7      3
   clk_fab  u_fabric.u_fab_remote.u_atomic   -22.1    197

The link paths end at a header FIFO's head register (from its storage
select, a crossing bounded at 888.9 ps) and in the parser's line
increment. The fabric paths end at the atomic unit's table values, whose
restructuring is not merged yet.

Hold was read at the FF corner with ideal clocks. Its misses are the
SRAM write-data pins (the macros want 58 ps of hold) and the ring's input
register, which the hold repair after the clock tree must cover. Setup is
placed with ideal clocks and estimated parasitics on the typical-only SRAM
view, so these figures are estimates.
