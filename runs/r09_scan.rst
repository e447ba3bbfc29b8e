r09: scan flops and sixteen chains in the placed design
=======================================================

Built on commit ``18eef27`` with the scan hooks of commit ``14ba2a3`` through
detailed placement with six threads. After the floorplan every functional
flop was rebuilt as its scan twin, and after global placement the chains
were stitched in placement order within each clock domain. The floorplan
now counts flops at their scan twins' size, so the die grew from
285.12 x 218.16 um (r08) to 298.08 x 228.96 um.

.. code-block:: text

   Floorplan: cells 21512 um2, macros 4869 um2, utilization 53.9%
   Scan: 33805 flops swapped for their scan twins, 24 left unscanned
   Scan: link domain, 14226 flops in 7 chains
   Scan: fabric domain, 18425 flops in 8 chains
   Scan: ring domain, 1154 flops in 1 chains
   ok   16 scan chains over 33805 scan flops
   PASSED floorplan checks
   clock clk_lnk  period   888.9 ps  worst setup slack   -153.6 ps (-17.3% of period)
   clock clk_fab  period  1000.0 ps  worst setup slack    -77.3 ps ( -7.7% of period)
   tns max -30136.49

Early sign-off on this database passes ``sdc`` (32 of 32), ``constrained``
and ``exceptions``: the four scan-port bounds now match paths, so their
pending rows were removed.

Setup fell back from r08 (-33 and -22 ps). The scan flop is slower from
clock to QN and its D pin sits behind a mux, and the worst link paths now
ran from the packetizer's header choice through a header FIFO's pop into
its read pointer (``u_oq_hdr0``, -154 ps). The header FIFOs were given two
head registers so that the pop reaches no pointer (run r10). The worst
fabric path is the atomic unit's forwarding loop (``x1_chained`` to
``result``, -77 ps).

Not checked: a scan shift simulation through the chains, hold, the clock
tree.
