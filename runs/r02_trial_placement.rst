r02: trial placement at ATOMIC_LANES = 4
========================================

The RTL with the lane-group atomic unit (``ATOMIC_LANES`` = 4) went through
synthesis, the L-shaped floorplan, the power grid, global and detailed
placement in ``build/flow`` with eight threads (commit ``4bfa166`` of the
RTL, before the receive parser and packetizer took the revised beat rules).

.. code-block:: text

   Number of cells                189696      (r01: 238929)
   Floorplan: die 315.36 x 241.92 um, notch 157.68 x 120.96 um, core 54830 um2
   Floorplan: cells 24281 um2, macros 4869 um2, utilization 53.2%
   global_placement ... Took 873 seconds
   place: 415 s

Placed setup at the slow corner, with 5% derates and the specification's
uncertainties, ideal clocks (``scripts/report_place.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Worst slack (ps)
     - Share of period
   * - ``clk_lnk``
     - 888.9
     - -269.7
     - -30.3%
   * - ``clk_fab``
     - 1000.0
     - -149.4
     - -14.9%
   * - ``clk_ring``
     - 4000.0
     - +1604.0
     - +40.1%

Total negative slack is -1,187 ns. The worst paths:

.. code-block:: text

   u_link.u_epoch.outstanding[0][3]/D                   -269.70  (clk_lnk)
   u_link.u_packetizer.pick_peer[1]/D                   -150.84  (clk_lnk)
   u_link.u_record.alloc_idx[1]/D                       -146.25  (clk_lnk)
   u_fabric.u_fab_remote.u_initiator.err_count[15]/D    -149.38  (clk_fab)

Diagnosis
---------

The worst link path starts at the read pointer of the TC0 outbound header
FIFO (``u_oq_hdr0.rbin``), which fans out to 74 bits of a 16:1 read mux
through three buffers (263 ps), then runs through the packetizer's header
decode into the per-epoch outstanding counters: 25 cells in all. The FIFOs
hand their head entry out combinationally, so every consumer starts its
cycle behind a wide mux. The fabric path runs from the same FIFO's pointer
synchronizer through the outbound region's space check, the initiator's
response ready and its B handshake into its error counter.

Fix for the next run
--------------------

* Register the head entry of every header FIFO (a one-entry prefetch), so
  consumers start from a flop.
* Register the response ready of ``tl_fab_remote`` and the space checks of
  ``tl_outq_write``.
* Take the epoch count update out of the cycle that picks the header.

Placed setup is therefore not yet within 5% of each period, and the cell
count is still about four times the plan. Hold at the fast corner was not
checked at this stage, and no clock tree exists yet.
