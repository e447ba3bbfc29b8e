r03: header FIFOs with a registered head entry (trial, not on main)
===================================================================

The r02 record traced the worst placed paths to the header FIFOs, whose
head entry left a 16:1 read mux combinationally. As a trial, outside main,
``tl_async_fifo`` was given a registered head entry (rvalid and rdata from
flops, one more read-clock cycle of latency, depth and pointers unchanged),
and ``tl_epoch`` was made to count a sent request one cycle later, which
takes its counters out of the packetizer's header-pick cycle. The trial was
built on commit ``b347342`` through global placement with four threads.

.. code-block:: text

   synthesis 185,229 cells, 304 s; floorplan 396 s; global placement 1106 s
   u_oq_hdr0.head_data[72]   +402 ps (the former worst path family)

.. list-table::
   :header-rows: 1

   * - Clock
     - r02 worst slack (ps)
     - r03 worst slack (ps)
   * - ``clk_lnk``
     - -269.7
     - -245.8
   * - ``clk_fab``
     - -149.4
     - -191.0
   * - ``clk_ring``
     - +1604.0
     - +1623.7
   * - total negative slack
     - -1,187 ns
     - -590 ns

The FIFO paths are gone from the report. The worst link path now runs from
the input port ``lnk_tx_credit_peer[1]`` through the credit check into
``u_link.u_credit.pool_ok[17]``, and the worst fabric path from
``u_inq_read.t0_info[39]`` to ``t1_last_line[37]``, an end-of-group
addition that synthesis built as a ripple of about 20 OR cells. The
initiator's error counter path follows at -188 ps.

The read-release figure rose from 9 to 10 cycles (limit 12), and the
throughput figures fell by about 12 beats per 1000 cycles each way. The
trial was not merged: the ``random`` run failed with it at seed 7, and a
sweep of seeds 1 to 12 showed that the unchanged RTL also fails seeds 1, 6,
8 and 11 (inbound write data landing at the wrong line, partly strobed
writes). That fault is in the inbound write path, not in these two files,
and it is listed as open.

Not checked: detailed placement, hold, the clock tree.
