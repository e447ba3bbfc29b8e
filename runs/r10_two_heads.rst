r10: two head entries in the header FIFOs, with scan
====================================================

Built on commit ``0ec1b18`` (scan hooks, header FIFOs with two head
registers) through detailed placement with six threads.

.. code-block:: text

   Scan: 34105 flops swapped for their scan twins, 24 left unscanned
   Scan: link domain, 14382 flops in 7 chains
   Scan: fabric domain, 18569 flops in 8 chains
   Scan: ring domain, 1154 flops in 1 chains
   global_place 457 s; place 316 s
   clock clk_lnk  period   888.9 ps  worst setup slack   -113.1 ps (-12.7% of period)
   clock clk_fab  period  1000.0 ps  worst setup slack    -25.6 ps ( -2.6% of period)
   tns max -29823.54

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - ``clk_lnk`` worst setup (ps)
     - -153.6
     - -113.1
   * - ``clk_fab`` worst setup (ps)
     - -77.3
     - -25.6
   * - total negative slack (ns)
     - -30.1
     - -29.8

The header FIFO pointer paths are gone; the FIFOs' remaining paths end at
their head registers. The worst link paths now start at the packetizer's
registered flit class (``flit_tc``, a scan flop with 93 ps from clock to
QN, fanning out through three buffer levels) and end in its class select
(-113 ps) and, through its credit take, at the pool flags (-89 ps). The
record's answer pick (-55 ps) was changed after this run. The fabric
domain is within 3% of its period.

The scan flops cost each path about 30 to 90 ps against r08, where the
flops were plain: the same RTL family placed at -33 and -22 ps without
scan. Not checked: hold, the clock tree.
