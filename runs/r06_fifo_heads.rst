r06: registered header FIFO heads
=================================

Built on commit ``2490d8c`` through detailed placement with eight threads:
the inbound TC2 offset fix, header FIFOs with their head entry in flops
(``HEAD_REG``), the epoch counting sends a cycle late and the request
record counting its events a cycle late.

.. code-block:: text

   Clock gates inferred: 407
      130459 2.34E+04 cells
   synth 234 s; floorplan 97 s; global_place 611 s; place 292 s
   clock clk_lnk  period   888.9 ps  worst setup slack   -172.4 ps (-19.4% of period)
   clock clk_fab  period  1000.0 ps  worst setup slack   -182.4 ps (-18.2% of period)
   tns max -449170.34

The header FIFO paths of r05 are gone. The total negative slack grew, and
a count of failing endpoints by unit showed why:

.. code-block:: text

   clk_lnk  u_link.u_record        -172.4     27
   clk_lnk  u_link.u_packetizer    -159.1     47
   clk_lnk  u_link.u_rx_parse      -154.2   2064
   clk_lnk  u_link.u_err_proto     -153.5     22
   clk_lnk  u_link.u_credit        -126.4     49
   clk_fab  u_fabric.u_fab_remote.u_atomic   -182.4   2179
   clk_fab  u_fabric.u_fab_remote.u_initiator -75.8    16
   clk_fab  u_fabric.u_write_track  -48.2    476

- The record's free-entry select waited for the packetizer's response free.
- Error counters added events behind the parser and the initiator's pops.
- The credit pools added the packetizer's take and compared with the
  limit in one cycle.
- The write tracker's paths started at a header FIFO's Gray-to-binary
  decode of the reader's pointer.
- The receive parser's per-peer tables are read and written in one cycle
  behind a fanout of 118 on the registered peer number.
- The atomic unit's table update is the worst fabric path.

The first four were changed for run r07. The parser and the atomic unit are
being restructured separately. Hold and the clock tree were not checked.
