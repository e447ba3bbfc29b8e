Seamark-TL design review
========================

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan. They worked concrete cases through it and
reported the faults below, each with its failing case. A second review of
the plan added the cases R2-1 to R2-6. The status column says where the
case is covered now. Run names are those of the testbench (``+test=``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - 16-beat writes that alternate between two peers pad every fifth
       flit, so 16 data beats cost 20 link beats and the outbound rate is
       900 per 1000 fabric cycles. Write acks in TC1 flits of their own
       cost four beats each.
     - The specification states the traffic for which 1000 holds (runs of
       at least 64 beats per peer and class in both directions) and
       derives the short cases. Write acks ride in free header slots of
       any flit to the same peer.
     - ``workload`` (both figures); the alternating-peer case in
       ``tags``
   * - DR-02
     - serious
     - With headers in the queue SRAM, a 16-beat write needs 17 SRAM
       cycles and an atomic two, so the rates fall to 941 and 500.
     - Headers sit in a flop FIFO beside each region, and the SRAM holds
       data beats only.
     - ``workload``
   * - DR-03
     - serious
     - Two atomics to one line both miss the in-flight table because the
       second is compared before the first enters it. One increment is
       lost.
     - The hit is decided at read issue against the table and the issue
       stage. A hit reads no memory and takes the youngest match's result.
     - atomic model; ``atomics``
   * - DR-04
     - serious
     - A plain write lands between an atomic's read and write, and the
       final value matches no serial order.
     - TC0 writes wait for matching table entries to retire, an atomic
       waits for an older plain write's response, and an atomic's response
       leaves after its own write response.
     - atomic model; ``atomics``
   * - DR-05
     - serious
     - A 16-beat response arrives faster than R drains, so its last beat
       trails by 12.1 cycles, and 23 in a burst.
     - The bound applies per tag, to a tag whose older tags have left. The
       completion is posted in the ROB write cycle.
     - ``workload`` (read_release_max_cycles)
   * - DR-06
     - serious
     - A fabric reset clears the tag epoch, and an old response to tag 0
       is returned as the new read's data.
     - Two-bit epoch kept in the link domain, advanced by a fabric reset
       and never cleared by one. Stale responses are dropped before the
       ROB.
     - message model; ``reset_fabric``
   * - DR-07
     - serious
     - A link reset alone loses the credit pools, and a fabric reset alone
       discards queued requests whose credits and responses never return.
     - Link reset reloads the pools by a new ring handshake. On a fabric
       reset the link side answers each discarded request with an error
       and returns its credit.
     - ``reset_link``, ``reset_fabric``
   * - DR-08
     - serious
     - Clock gates with their test pin on ``scan_en`` run in shift, and the
       controller sends a runt edge when ``scan_en`` falls with the clock
       high. An ICG held open by case analysis leaves ``func`` untimed.
     - Pulse gate on the raw clock ahead of two muxes, test pins low, and
       ``func`` through its own mux leg. SRAM gate enables are cleared by
       ``scan_en``.
     - zero-delay netlist simulation of both controllers; sign-off timing
       in all three modes (not yet run)
   * - DR-09
     - serious
     - A registered ready is still high at the first edge of a reset, so a
       handshake completes while the logic behind the port resets.
     - Every ready, valid and credit-return output is gated after its
       register by the asynchronously asserted reset.
     - ``reset_edges``
   * - DR-10
     - serious
     - Error events crossed as toggles cancel in pairs when they come
       closer than a ring cycle.
     - Events are counted in their own domain and cross as Gray counts.
     - ``errors``
   * - DR-11
     - serious
     - Link-fed atomics cost 1.25 link beats each, so a 1000-cycle window
       cannot be sustained from the link.
     - The issue rate is measured from a full TC2 region, and the
       link-fed rates (900, 500 for compare-and-swap) are stated.
     - ``workload`` (atomic_issues_per_kcycle)
   * - DR-12
     - serious (estimate)
     - The SRAMs alone draw about 4 W/mm2 at the ROB, and one source point
       per bump gives 5 to 7% drop.
     - Sources at every M9 strap point under each 16 um bump pad on a
       50 um grid per rail, ROB banks under different bumps.
     - ``signoff`` ir (not yet run)
   * - DR-13
     - serious (estimate)
     - The ``clk_scan`` feed adds about 70 ps to a 260 to 330 ps tree, so
       shift insertion reaches 390 ps against 350.
     - Functional insertion held near 280 ps, and ``clk_scan`` enters at
       equal distance from both controllers with one strong buffer each.
     - own skew and insertion script (not yet written)
   * - DR-14
     - minor
     - A Gray pointer from ``clk_lnk`` bounded at 1000 ps can be seen to
       move back.
     - Crossing bound is the smaller period, 888.9 ps.
     - ``signoff`` sdc and constrained
   * - DR-15
     - minor
     - Same-ID writes to two peers could return B in ack order.
     - Write-ack slots are released in AW order.
     - ``atomics``
   * - DR-16
     - minor
     - The atomic rate needs a memory round trip of about 12 cycles, and
       falls to about 150 per 1000 at 50.
     - The integration notes give the rate against memory latency.
     - document only

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - serious
     - Flits of two peers' 16-beat writes alternate on ``lnk_rx_``, and a
       single FIFO per class would hand one peer's beats to the other's
       burst.
     - Parse state is kept per peer and class, and each flit's part of a
       write is queued as its own fragment with its own header and
       running address. One write ack follows the last fragment.
     - ``interleave``
   * - R2-2
     - serious
     - A plain write compared only with the in-flight table passes an
       atomic that is in its issue stage, and the write is lost.
     - TC0 writes are compared with the table, the compare stage and the
       issue stage, with a fixed priority for checks in one cycle.
     - atomic model; ``atomics``
   * - R2-3
     - serious
     - A write and an atomic with the same AWID travel in different
       classes, and the atomic overtakes the write at the peer.
     - The target port holds an atomic until earlier writes with its AWID
       are acknowledged, and a write behind an earlier atomic likewise.
     - ``atomics``
   * - R2-4
     - serious
     - A reset of one side cuts a burst that the other side has started,
       so ``ini_`` waits for WLAST or the peer's parser loses step.
     - The surviving side finishes every started message: zero-strobe W
       beats up to WLAST on ``ini_``, poisoned beats up to the stated
       length on ``lnk_tx_``.
     - ``reset_link``, ``reset_fabric``
   * - R2-5
     - serious
     - After a fabric reset, requests already taken from the inbound queue
       are never answered, and the peer's tag stays allocated.
     - A link-domain record holds every accepted request until its
       response has left. After a fabric reset each recorded request is
       answered with an error.
     - message model; ``reset_fabric``
   * - R2-6
     - serious
     - A late write ack from before a reset completes a new write in the
       same slot, and after four resets a stale read response passes the
       two-bit epoch check.
     - The epoch travels in every header, write acks included. Before an
       epoch value is reused, the link side waits until its count of
       outstanding requests with that value is zero.
     - message model; ``reset_fabric``

Found in verification
---------------------

These changed the specification after the two reviews and have not yet
had an independent review of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V-1
     - serious
     - A receiver must take one beat a cycle from all 48 peer and class
       streams at once. With up to four requests with data a header beat
       and strobe beats for eight data beats ahead of a write, it must keep
       four open headers and 256 bits of strobes for every stream. The
       first parser kept eight shared header beats and lost beats.
     - At most one request with data per TC0 or TC2 header beat, and a
       strobe beat in each flit of a strobed write. Link-fed atomics fall
       to 562 per 1000 cycles and strobed writes to 783.
     - every run; ``random``
   * - V-2
     - serious
     - An epoch that comes round while a response with that value is still
       out accepts the old response, because only new requests were held.
     - The epoch stays closed, for requests and responses, until its count
       of outstanding requests is zero.
     - message model; ``reset_fabric``
   * - V-3
     - serious
     - The ``random`` run fails at seeds 1, 3, 6, 11 and 12: a lane-group
       atomic writes another atomic's operand. A compare-and-swap split
       over two flits of one peer, with another peer's TC2 flit between
       them, left the operands of the region out of header order.
     - The compare-and-swap takes both entries with its first operand, each
       TC2 header names its first entry, and the fabric side reads at those
       offsets (Queue regions in the plan)
     - ``random`` at seeds 1 to 60
   * - V-4
     - serious
     - The RTL as the Yosys front end of the mutants check reads it lost
       header slots 1 to 3 of every header beat and the credit limits of
       every peer but 0. A write to a variable part-select
       (``x[64*n +: 64] <= y``) is lowered to a mask and a select at a
       negative offset, which that check's simulator reads as zero.
     - Such writes go through a case or a loop over fixed ranges, in the
       packetizer and the ring node. No other variable part-select write
       remains in the RTL.
     - mutants baseline (all twelve runs pass on the RTL as Yosys reads it)
   * - V-5
     - serious
     - Two peers, each sending 64-beat runs of full-strobe writes with four
       TC0 flits of credit, reach 825 inbound beats per 1000 cycles, and
       the outbound runs that go in step with them 821. The credit loop of
       about 26 link cycles needs about seven credits per active peer, and
       the inbound TC0 region and header FIFO give eight in all.
     - none yet. The TC0 region and its header FIFO must grow, or the
       loop must shorten, to reach 1000 with two active peers.
     - ``workload`` (figures 821 and 825)
