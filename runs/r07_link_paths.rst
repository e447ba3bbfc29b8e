r07: link-side paths shortened
==============================

Built on commit ``7430eb0`` through detailed placement with four threads.
Against r06 it registers error events before they are counted, selects the
credit pools' comparison instead of computing it after the take, decodes
the reader's pointer of every ``tl_async_fifo`` into a register, picks
free and answer records from registered state, and fixes two variable
part-select writes (review table, V-4).

.. code-block:: text

   Clock gates inferred: 406
      133727 2.37E+04 cells
   synth 214 s; floorplan 102 s; global_place 644 s; place 336 s
   clock clk_lnk  period   888.9 ps  worst setup slack   -153.8 ps (-17.3% of period)
   clock clk_fab  period  1000.0 ps  worst setup slack    -58.1 ps ( -5.8% of period)
   tns max -79777.32

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - ``clk_lnk`` worst setup (ps)
     - -172.4
     - -153.8
   * - ``clk_fab`` worst setup (ps)
     - -182.4
     - -58.1
   * - total negative slack (ns)
     - -449
     - -80
   * - failing endpoints in ``u_rx_parse``
     - 2,064
     - 631

.. code-block:: text

   clk_lnk  u_link.u_packetizer    -153.8      7
   clk_lnk  u_link.u_record         -62.7    129
   clk_lnk  u_link.u_credit         -60.1     49
   clk_lnk  u_link.u_rx_parse       -25.0    631
   clk_fab  u_fabric.u_fab_remote.u_atomic   -58.1   2156

The parser's slack moved from -154 to -25 ps without a change to its RTL,
so part of r06's figure came from placement. The remaining link paths all
start at the packetizer's flit state (``flit_open``, ``pick_valid``) and
reach the record and the credit pools through its outputs; the record and
pools were changed after this run (commit following ``7430eb0``). The
packetizer itself and the atomic unit are next. Hold and the clock tree
were not checked.
