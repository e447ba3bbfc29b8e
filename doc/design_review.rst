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
       ``tags``, which fails below 900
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

Review of the later specification changes
-----------------------------------------

The interface notes and the plan were read again after the changes found
in verification, against the requirements. The cases below were found by
reading. Each then got a directed testbench run on the design as it stood,
and the last column gives that run and its outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - LS-1
     - serious
     - A TC0 flit whose beat 0 ends an earlier write and whose header beat
       carries a 3-beat write and three reads needs five inbound header
       entries. Two peers at four flits of credit each, with the TC0 head
       held, would need 38 entries against 32 and the head, and a header
       would be lost.
     - None needed. The parser's 12-entry staging queue, which the header
       FIFO backpressures, gives 46 places, and the request record reserves
       five header entries for each TC0 flit.
     - ``five_headers`` passes (head held by ``ini_awready``, by an atomic,
       and by ``ini_awready`` falling mid-stream); already handled
   * - LS-2
     - serious
     - A fabric reset while a peer's 16-beat write has flits still to come
       would answer it, free its record entry, and then write and answer
       its tail again. A split compare-and-swap and a response in
       mid-message on ``lnk_tx_`` would fail the same way.
     - None needed. Every open stream is marked discarded at the reset,
       writes no data and queues no header but a message's first fragment,
       and the record answers once. The reference model now takes a
       poisoned answer to a request that met a fabric reset as its one
       answer, as the interface allows.
     - ``reset_open`` passes (one SLVERR ack before the tail, no late
       write, one answer to the compare-and-swap and to each read); the
       finding does not hold for this RTL
   * - LS-3
     - minor
     - Back-to-back strobed 16-beat writes cost 24 link beats each, not 23,
       because the next header cannot take a flit's third beat, so 750 per
       1000 fabric cycles, not 783.
     - The plan's throughput table gives 24 and 750.
     - ``strobed_rate``: 24 link beats per write, as corrected; it still
       fails at 530 data beats per 1000 cycles. Traced to the packetizer,
       not the fabric side: before each strobe beat it reads the strobes
       of the flit's data entries through the outbound queue's one read
       port, one entry a link cycle, and sends nothing meanwhile. A strobe
       beat over three data beats costs two idle cycles, so a write takes
       34 link cycles for its 24 beats (530). With the strobes in each data
       entry and one read port, every entry is read twice and no schedule
       beats 32 cycles (562), so the plan's 750 needs a read port of its
       own for the strobe column. A bench-only copy of that port gave 748
       with no idle cycle; the run's bound of 750 then needs a tolerance of
       one data beat or a window of whole writes. The target also still
       builds strobe entries (512 flops) that the queue writer drops
   * - LS-4
     - minor
     - The TC2 region never holds 32 entries: a TC2 flit carries at most
       two single-operand atomics while its credit reserves four entries,
       so the "full region" basis of the issue rate cannot occur.
     - The plan states the backlog that the region holds and measures the
       rate on it.
     - ``tc2_region``: 30 atomics taken in before the first issue, 719
       issues per 1000 cycles on that backlog; fails against 1000, open
       with the atomic issue figure
   * - LS-5
     - minor
     - The interface lets response headers ride in TC0 and TC2 flits in
       one place and keeps read and atomic responses to TC1 in another.
     - The traffic classes now say write acks.
     - interface notes, Link layer port; no run needed

Review of the proposed RTL changes
----------------------------------

The section Proposed changes to the frozen RTL of the plan was reviewed
against the requirements and the rest of the plan by a reviewer who had no
part in it. The cases below were found by reading only. No simulation or
synthesis was run, and every figure was recomputed from the plan's own
numbers (Tl and Tf as the plan defines them). None of the changes is in the
RTL yet, so the last column names the run that should show each case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RC-1
     - serious
     - In the plan's own trace, TC1 flits take 372 of 4,500 link cycles
       on ``lnk_rx_``, which caps the inbound figure at 971 however many
       credits a peer holds. The proposal leaves this open, so its own
       verification run (at least 1000 in each direction) cannot pass with
       these changes alone. The outbound side carries the acks for the
       peers' writes (62.5 per 1000 cycles at the full inbound rate), and
       each one that leaves in a TC1 flit of its own costs four link beats.
       The plan gives no ``lnk_tx_`` count for them.
     - Make write acks ride in TC0 header slots in the testbench's peer
       traffic, as the traffic definition in Budgets requires, before the
       run is taken as evidence. Count TC1 beats on both link ports in the
       same trace and derive both figures from them.
     - ``workload`` with ``+trace`` (not yet run)
   * - RC-2
     - serious
     - The inbound loop counts one link-layer edge from
       ``lnk_rx_credit_`` to the peer's next flit. The plan also takes the
       peer to be a copy of this block, and by the Outbound credit loop
       such a peer needs 6 Tl from a returned credit to its flit's first
       beat (``ret_hit``, ``pool_ok``, ``flit_first``, ``s1_valid``,
       ``tx_valid``). That adds 5 Tl before any link-layer carriage, so
       the expected mean becomes about 26.6 Tl against the 25.4 Tl that
       six credits carry, and one peer reaches about 955 per 1000 cycles.
       The testbench returns outbound credits after 6 to 10 cycles but
       inbound credits after one, so it cannot show this.
     - Count the peer's own credit path and a stated link-layer delay in
       the loop, and size the TC0 share from that (seven credits per
       active peer at 26.6 Tl). Give the link-layer delay that the figure
       allows in the integration notes, and have the testbench's link
       layer delay credits alike in both directions.
     - ``workload`` with the peer's credit path modelled (not yet run)
   * - RC-3
     - minor
     - The staging bypass and the fourth read-ahead slot shorten only
       flits of four data entries. In a 64-beat run 4 of the 17 flits
       carry a header beat and save only 1 Tl + 1 Tf, so the mean
       saving is about 3.75 Tl and the expected mean about 22.2 Tl, not
       21.6. The 25.9 Tl was also measured at 801 beats, with ``ini_`` W
       busy in four cycles of five. At 1000 the W channel is busy in every
       cycle and its queueing grows, which the 3.2 Tl left under 25.4 Tl
       must absorb.
     - Give the expected loop by flit type and show the margin at the full
       rate, not at the present one.
     - ``+trace`` loop histogram
   * - RC-4
     - serious
     - The bypass loads a continued fragment's header into
       ``iq_hdr_data`` whenever the staging is empty. With ``ini_``
       stalled, the 32 FIFO entries can be full while ``iq_hdr_data``
       holds the last header popped from the staging and waits for room,
       because the credit rule allows 48 header entries across FIFO and
       staging. The staging is then empty, the next continued fragment
       overwrites the waiting header, and its data entries are taken as
       the wrong fragment's.
     - Bypass only when the staging is empty and ``iq_hdr_data`` is empty
       or is pushed in the same cycle.
     - directed run with ``ini_`` stalled (RC-10)
   * - RC-5
     - minor
     - ``ok0`` and ``ok1`` now compare live pointers with a threshold held
       in a register, and the plan does not say which edge loads it. If it
       is loaded from the promised count after ``credit_valid``, a second
       credit decided in the next cycle sees a threshold without the first
       credit's four entries, and the region is promised one flit more
       than it holds.
     - Load the threshold from the next value of the promised count, on
       the edge that sets ``credit_valid``. In the stalled run, count at
       the ports the flits sent against the room, so that one extra credit
       shows.
     - ``credits``; directed run with ``ini_`` stalled
   * - RC-6
     - serious
     - The inbound queue moves to five ``fakeregfile_128x64``, but the
       requirements fix each request queue at five 64x64 macros of 64
       entries. Entries 96 to 127 have no use, and twelve TC0 flits need
       48 data entries, so 48 of the 128 entries in each macro serve no
       derived need.
     - Keep the required 64-deep macros, for example TC0 at entries 0 to
       47 and TC2 at 48 to 63 with TC2 limits of two flits, and restate
       the atomic backlog case and the link-fed atomic rate for that.
       Otherwise the requirement must be changed before any RTL is
       written, and the floorplan, macro area and IR estimate follow it.
     - document; floorplan check after the next synthesis
   * - RC-7
     - serious
     - ``u_iq_hdr1`` shrinks to 16 entries. A TC2 region full of
       single-group atomics needs 32 headers, so once the header store is
       full (16 entries and the head) the region holds 17 atomics in 17 of
       its 32 entries, and the TC2 credit check stops there. The atomic
       figure counts 32 issues, so issues 18 to 32 follow the link, which
       feeds at most 562 per 1000 cycles. Only eight-lane atomics of two
       issues each fit 32 issues in 16 headers, and the plan does not say
       that the backlog case uses them.
     - Keep ``u_iq_hdr1`` at 32 entries, or state the backlog case's
       atomic form and show that its 32 issues fit in 16 headers.
     - ``workload`` (atomic_issues_per_kcycle)
   * - RC-8
     - minor
     - The reset value 0x00_04_04_06 is given as one value, and the
       initial ``out0`` of 12 equals two peers at six flits. If every one
       of the 16 pools takes that value, and the peers are copies of this
       block, up to 96 TC0 flits are promised to one receiver after a
       reset against room for 12.
     - State which peers' pools take a nonzero reset limit, and derive the
       initial ``out0`` and the TC2 count of 8 from the sum that those
       peers can hold towards one receiver.
     - ``credits``; ``reset_link``
   * - RC-9
     - minor
     - The four-entry TC0 rule is placed on the peers, but the proposal
       lists no parser change. ``tl_rx_parse`` counts only requests
       against the four (``reqs_run``), so a continued fragment and four
       requests from a peer still take five entries. Twelve such flits
       need 60 header entries against 48, and the store overflows.
     - The interface gives the rule and its outcome. ``tl_rx_parse``
       counts the continued fragment against the four and handles a fifth
       entry as the interface states, for example with an error count and
       an error response.
     - directed run with one five-entry flit (not yet written)
   * - RC-10
     - serious
     - The inbound verification holds ``ini_`` stalled while both peers
       send flits of four reads and a continued fragment, and the answer
       to case 1 relies on that run. Those are five-entry flits, which the
       proposal forbids. If the testbench's peers follow the new rule the
       run never sends them, and if they do not, the run overflows the
       header store (RC-9). It cannot show that twelve legal flits fit.
     - Send the largest legal flits (three requests after a continued
       fragment, and four reads in a flit that opens with its header beat)
       with all twelve credits out, and check that the credits returned
       while ``ini_`` is held stop at the room that the plan gives.
     - directed run with ``ini_`` stalled (not yet written)
   * - RC-11
     - serious
     - The four-entry ``u_w`` holds at most three beats when memory takes
       W two cycles after AW. At three cycles it reaches four, the
       registered ready falls and ``atom_go`` stalls as it does now. The
       target is stated for memory that takes W one or more cycles after
       AW, and the in-flight table allows 16 - (2L + 4) = 4 cycles of W
       delay at L = 4.
     - Size ``u_w`` for the W delay that the table allows (six entries for
       four cycles). State in the Atomics budget the range of W delay for
       which 1000 holds, and measure at W delays of one to four cycles and
       one beyond.
     - atomic backlog case of ``workload`` at each W delay (not yet run)
   * - RC-12
     - minor
     - At W delays of one and two cycles ``u_w`` never holds four beats,
       so neither listed run reaches the full buffer and its falling
       ready. A lost or repeated beat in that state would not show.
     - Add a backlog run in which memory holds ``ini_wready`` low for
       several cycles while atomics and plain fragments share ``u_w``,
       and check every beat and the order of B.
     - ``atomics`` (not yet written)
   * - RC-13
     - minor
     - The proposal changes the testbench's issue-rate formula from 31
       intervals to 32 issues over the same span. That alone moves the
       present figure from 775 to 800, and the target is then met only by
       32 issues in 32 consecutive cycles, with no margin.
     - The specification gives the formula once, and the testbench's
       writer makes the change. The run record gives the figure before and
       after the ``u_w`` change under the new formula.
     - ``workload`` (atomic_issues_per_kcycle)
   * - RC-14
     - minor
     - The merge of ``gray[5]`` with ``rptr[5]`` in ``u_tc0`` is written
       for a 32-entry region. With the TC0 region at 64 entries the wrap
       bit is bit 6, and ``gray[5]`` is then ``rptr[6]`` XOR ``rptr[5]``.
     - Take the merged bit as the pointer's top bit by parameter, and give
       each region's pointer width in Queue regions.
     - ``interleave``; ``random``
   * - RC-15
     - minor
     - The directed runs for case 2 pulse ``rst_fab_n`` at one point,
       between the fourth and fifth flit. The outcome depends on where the
       edge falls: between a split compare-and-swap's operands, while a
       fragment sits in the staging or in the bypassed ``iq_hdr_data``,
       and in the cycle of a record free (``answer_live``). The plan does
       not say when a split compare-and-swap takes its record, which
       decides whether the answer at the rising edge of ``peer_rst`` or
       the discard flag answers it.
     - Sweep the reset edge over every link cycle of each directed
       message, and state when a split compare-and-swap takes its record.
     - ``reset_fabric`` directed runs (not yet run)
   * - RC-16
     - serious
     - The plan now expects about 133,000 cells, 2.8 times the 48,000 of
       the requirements, and records neither the deviation nor its cause.
       The header FIFOs in flops (26,600 cells) and ``tl_atomic`` (28,400)
       together exceed the whole required figure. The total after the
       proposed changes is not given.
     - State the deviation against the requirement with its causes by
       unit, what could bring the size down, and the total after these
       changes, and settle the figure before the floorplan is derived
       again.
     - document; next synthesis run
   * - RC-17
     - minor
     - The section changes frozen RTL, a macro type included, without
       saying whether it is a new RTL release or an ECO. A macro change
       moves the macro area (4,869 to 5,103 um2) and the outline that the
       limits took at freeze, so it cannot be an ECO on the frozen
       database.
     - State the route. Changes to macros or the outline go into a new
       RTL release with the floorplan derived again, and the others can go
       as ECO patches with their own sign-off configuration.
     - document
   * - RC-18
     - minor
     - The rest of the plan still gives the old design. Budgets says that
       the testbench's link layer adds 6 to 10 of the 26 link cycles,
       while the new loop table gives it one edge, and it still gives seven
       credits and a TC0 region of eight flits. The Memories and Queue regions
       tables, the ``tl_req_record`` note (four header entries and
       records for TC2) and the cell table (two FIFOs of 32 x 80) are not
       updated.
     - Update those parts with the change, so that the plan gives each
       number once.
     - document

Review of the second proposal for the two-peer rate
---------------------------------------------------

The subsection Second proposal for the two-peer rate of the plan was
reviewed against the requirements, the interface notes and the rest of the
plan. The review was by reading only. No simulation, synthesis or trace was
run, and every figure below was recomputed from the plan's own numbers, with
Tl and Tf as the plan defines them. None of the changes is in the RTL yet,
so the last column names the run that should show each case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - TP-1
     - serious
     - The proposed ``workload`` returns outbound credits 6 to 10 Tl after a
       flit's first beat, while its inbound half models the peers as copies
       of this block (RC-2's 5 Tl). A copy returns a TC0 credit only after
       its own share of the inbound loop (25.0 Tl measured, about 22.5 Tl
       unloaded with the changes) and the carriage both ways. The block
       sends its runs to one peer at a time on four credits, so 1000 needs
       a loop of D + 6 Tl within 16.9 Tl, that is D at most 10.9 Tl, which
       no copy can give. The plan's own sweep gives 540 at D = 26, and at
       D = 28.5 (22.5 Tl of share and 6 Tl of carriage) the arithmetic of
       Budgets gives about 490. The outbound 1000 thus rests on a peer that
       the same run does not model inbound, and RC-2's request for credits
       delayed alike in both directions is left open.
     - Before RTL, the specification gives one peer model for both
       directions and the return delay that the outbound figure assumes,
       and the testbench's link layer returns outbound credits after it.
       Against a copy of this block the packetizer must keep flits to two
       peers in flight, so that eight credits carry 32 beats in a loop of
       D + 6 Tl within 33.9 Tl. The plan must then show that the outbound
       TC0 region, which holds two 16-beat writes, allows this with runs of
       four writes to each peer. That leaves the carriage of TP-2. If this
       is not done, the plan records that the outbound target is not met
       against such a peer.
     - ``workload`` with outbound credits returned after a copy's share
       and the stated carriage (not yet run)
   * - TP-2
     - serious
     - The proposal gives the link layer 5 Tl to carry a credit to the peer
       and the peer's flit back. The lanes carry exactly one 256-bit beat
       per Tl (8 x 36 Gb/s is 256 bits at 1.125 GHz), so each of the two
       takes at least one beat time on the lanes. Each also crosses between
       the link clocks of the two ends, which come from separate PLLs,
       through at least two flops. That is at least 6 Tl before wire,
       deskew or framing, and the plan's sweep gives 979 at 6 Tl. The bound
       is set by the inbound TC0 region. Its eight flits carry 32 beats a
       loop, so the loop must stay within 33.9 Tl (30.1 ns). With all
       changes the block's unloaded share is about 22.5 Tl (979 at 11 Tl
       added means a loop of 34.6 Tl), and the peer's own path takes 6 Tl,
       which leaves 5.4 Tl.
     - State in the specification and the integration notes the round trip
       that the figures assume, derived from the TC0 region as above. A
       longer link needs more TC0 credit, not a shorter loop. Within the
       required 64-entry macros, 48 TC0 entries (12 flits) allow a loop of
       50.8 Tl and about 22 Tl of carriage, with TC2 cut to 16 entries, the
       header store and records sized for twelve flits, and the atomic
       backlog case restated (RC-6, RC-7). The choice is made before RTL.
     - ``workload`` with the carriage at the stated allowance and one Tl
       beyond (not yet run)
   * - TP-3
     - serious
     - Atomic writes still wait for no open burst. A burst is open while it
       has W beats left, so no cycle in which ``ini_`` W is busy has zero
       open bursts. The third burst exists to keep W busy in every cycle of
       a plain write stream, so while the peers send at 1000 an atomic's
       write never goes. Its table entry stays, later atomics stop at their
       writes, and the 16 entries, the TC2 region and the TC2 credits fill
       until the plain stream ends. The plan states no rule that holds
       plain AWs back for a waiting atomic write. Nor does it say that the
       zero-strobe finish of a link reset and the write line ranges that
       ``tl_atomic`` reads cover a third burst whose AW has left and whose
       W has not begun.
     - While an atomic write waits, no new plain AW is issued, so the open
       bursts drain within 12 W beats and the atomic goes. The plan states
       the W cycles that this costs and the atomic's added latency. The
       three-burst run adds atomics that arrive during a plain stream at
       the full rate, and a link reset in each cycle while three bursts are
       open.
     - three-burst directed run with atomics and link resets (not yet
       written), ``atomics``, ``reset_link``
   * - TP-4
     - serious
     - A write ack's record is freed when the ack enters the store, so from
       then on the store holds the only copy of the answer. The plan does
       not say which reset clears the store. If it is cleared by
       ``rst | peer_rst`` like the queues between the domains, a fabric
       reset drops the stored acks, and the record's answer sweep skips
       them because their records are free. The peer's write slot never
       gets its ack, and the peer's B for that write never leaves its
       ``tgt_`` port. An ack that enters the store in the cycle in which the
       synchronized fabric reset arrives is at the same risk.
     - The store is cleared by the link reset alone and sends its acks
       through a fabric reset. The ``tl_packetizer`` and ``tl_req_record``
       notes and the Resets section of the interface notes say so. The
       directed store run moves the fabric reset edge over the cycle in
       which an ack enters the store and the one in which it leaves
       (``answer_live``), as RC-15 asks.
     - directed store run with fabric resets (not yet written),
       ``reset_fabric``
   * - TP-5
     - serious
     - A stored ack rides in a header, pad or gap beat, and a gap beat is
       not defined. If it is an idle cycle between the data beats of a
       message, such as the cycles in which the packetizer reads a strobed
       write's strobes (LS-3), a header beat there breaks the interface's
       rule that a new header beat appears only after every data beat of
       the previous one, and the peer's parser loses step. If it is an idle
       cycle between messages, the ack's beat takes one of the flit's four
       places, and four 16-beat writes no longer fit in 17 flits.
     - Acks ride only in free slots of header beats that are sent anyway
       and in pad beats, and a beat is made for acks only in a TC1 flit.
       The change says so.
     - ``strobed_rate``, ``interleave`` and ``random`` with acks stored
   * - TP-6
     - serious
     - The fragment count is taken off the parsing flit's reservation
       because its entries are said to be in ``data_used0`` already. By the
       loop table ``data_used0`` is a register loaded from the pointers a
       cycle after an entry is written. If the count rises at the write,
       the entry is in neither for one cycle, and a credit decided in that
       cycle finds one free entry too many. With ``ini_`` W held and only
       three entries free beyond the promised ones, the peer's next flit
       then overwrites an entry that has not been read. A count that
       outlives the reservation it reduces, or survives ``peer_rst`` while
       the region is cleared, does the same. The one-stage check also
       changes the cycle in which ``give0`` reads these counts, and the plan
       does not say on which edge the promised count moves (RC-5).
     - State for the data, header and record checks the edge on which each
       input changes. Take the count from the same write pointer value as
       ``data_used0``, clear it on the edge that releases the flit's
       reservation and with ``peer_rst``, and move the promised count on
       the edge that sets ``credit_valid``. A directed run holds
       ``ini_wready`` low with all eight TC0 credits out, releases it at
       each cycle of a flit's parse in turn, and checks every W beat and
       that the credits returned while W is held stop at the room (RC-10).
     - directed stalled run (not yet written), ``credits``,
       ``five_headers``
   * - TP-7
     - minor
     - The 96-cycle bound is set to cover the 85-cycle gap of the
       testbench's runs of four writes, while Budgets claims 1000 for runs
       of at least 64 data beats. With runs of eight writes, a peer's last
       header beat of one run is beat 119 and its next run starts at beat
       272, a gap of 153 cycles. Each peer's acks fall due once in 36 Tl,
       so nearly every gap sends one TC1 flit to each peer, about 132 beats
       in the window on each link port, half of the 250 that the budget
       leaves. Local runs over three peers while two write in do the same.
       The claim of no TC1 beat on either port, and the answer to RC-1,
       hold for the tested pattern only. With one ack a beat, the ride
       capacity of the workload also just equals the demand, one ack for
       each header beat.
     - Budgets counts the TC1 beats for every run length of at least 64
       beats and shows that they fit. ``workload`` also runs with runs of
       eight writes. An ack may take every free slot of a header beat.
     - ``workload`` with runs of eight writes (not yet run)
   * - TP-8
     - minor
     - The interface bound and its directed run count 96 cycles from an
       ack's entry into the store, which no port shows. An ack that reaches
       the bound leaves ``lnk_tx_`` at least two cycles later
       (``s1_valid``, ``tx_valid``), after the rest of the flit in
       progress, behind TC1 flits for acks that reached the bound first,
       and only with TC1 credit for its peer. While the store is full, acks
       wait in the FIFO before their age starts. The run's check of at most
       96 cycles after entry therefore fails by design, and a testbench
       written from the interface cannot check the bound.
     - State the bound at the ports, from the ``ini_`` B of the write's
       last fragment to the ack's beat on ``lnk_tx_``, and give the
       crossing, the flit in progress, the TC1 flits ahead, the wait for
       TC1 credit and a full store as terms of it. Otherwise open the TC1
       flit early enough that 96 cycles hold at ``lnk_tx_``. The directed
       run checks the stated figure.
     - directed store run (not yet written)
   * - TP-9
     - minor
     - The subsection Credit loop with a peer that is a copy of this block
       adds 6 Tl to the share at b0116e9 (25.0 to 31.0 Tl) but 5 Tl to the 28.6 Tl
       share with the changes, so its loop of 33.6 Tl is 34.6 Tl by its own
       rule, above the 33.9 Tl that 1000 allows. Nor is 28.6 Tl a property
       of the RTL. At 1000 with all eight credits in use the mean loop is
       8 / 0.236 = 33.9 Tl less the time that a credit waits for the link,
       whatever the RTL, so the share measures queueing for W and not
       margin. The margin is in the sweep, where 1000 holds to 10 Tl added.
       Verification still asks for a share of about 28.6 Tl.
     - Give the unloaded share by flit type (about 22.5 Tl from the
       sweep), take the margin from the carriage sweep, and drop the
       28.6 Tl criterion.
     - ``+trace`` loop histogram at 11 and 12 Tl added, where the credits
       limit the rate
   * - TP-10
     - minor
     - Run r22 misses setup by 42.4 ps at SS. The one-stage check puts the
       sums and compares of the data, header and record checks ahead of
       the peer arbitration into ``credit_valid``, and it buys one to two
       Tl of carriage (999 at 9 Tl added with the fragment count alone). If
       it fails after layout, the RTL changes again. The store adds to
       ``tl_packetizer`` a pick of a peer's oldest ack among eight entries
       for each header beat, and an age compare into the decision to open
       a flit (``flit_first``). Neither path is among the open risks.
     - Keep ``ok0`` and ``ok1`` as registers loaded from the counts' next
       values, which gives the same cycle without the longer path (RC-5).
       Keep the store in arrival order so that a peer's oldest ack is its
       first match, and register per peer a waiting flag and a bound flag
       a cycle ahead. Synthesize ``tl_req_record`` and ``tl_packetizer`` at
       SS with r22's constraints before the change is taken.
     - synthesis of both units at SS (not yet run), ``signoff`` timing
   * - TP-11
     - minor
     - The plan gives several figures twice or not at all. The withdrawn
       first proposal stays, with its reset limit of 0x00_04_04_06 and its
       128-deep macros. Budgets still gives 821 and 825, seven credits and
       a testbench link layer of 6 to 10 Tl inside the loop. The opening of
       the section gives 775 atomic issues at the RTL as it stands, and
       Expected figures gives 939 as unchanged. The measured beat table
       sums to 4,499 of 4,500 cycles on each port. The plan does not say
       whether the change is a new RTL release or an ECO (RC-17) or give
       the cell total (RC-16), and RC-3 to RC-10 and RC-14 are not marked
       as lapsed. The store's size is argued from open writes, while it
       follows from the ack rate and the bound, about 5.3 entries at the
       full rate with 16-beat writes for any number of peers.
     - Remove the first proposal or mark it withdrawn, give each figure
       once with the run it comes from, and state the route and the cell
       total. Update the Beats paragraph of the interface notes and the
       ``tl_packetizer`` and ``tl_req_record`` notes with the store and
       the record's new end of life.
     - document

The open risks that the proposal lists are stated honestly, and the
outbound one is the largest. The list leaves out the physical floor under
the 5 Tl allowance, the store's reset, the gap beat, the alignment of the
fragment count, the starved atomic writes and the store's timing.

As written, the proposal can be expected to give 1000 in each direction in
its own ``workload``, but not against a peer built like this block (TP-1) or
over a link that needs more than 5 Tl for a credit and a flit (TP-2). The
following must change before RTL is written:

* The specification gives one peer model and the link round trip that the
  figures assume. The plan shows the outbound design and the TC0 share that
  meet them, or records the target as not met.
* TP-3 to TP-6 are written into the changes.
* The interface notes state the ride bound at the ports (TP-8).

The other rows can follow with the RTL.

Review of the third proposal for the two-peer rate
--------------------------------------------------

The subsection Third proposal for the two-peer rate of the plan was reviewed
against the requirements, the interface notes, the RTL of c322903 and the
testbench. Stage counts were read from ``tl_credit``, ``tl_packetizer``,
``tl_link_side``, ``tl_rx_parse`` and ``tl_req_record``, and the formulas from
``seamark_tl_tb.sv``.

Some figures were checked by running ``workload`` and ``tc2_region`` in a
working copy whose testbench had a few plusargs that are not kept:
``+credit_out`` (outbound credit delay), ``+rx_credit_delay`` (holds each
inbound credit back before the peer may use it), ``+no_remote`` (the block's
writes only), ``+concurrent`` (both peers' runs queued at once), and a probe
on ``tl_atomic``. Checked by running:

* 801, 801 and 939 at seed 1 on the project's testbench.
* 407 and 405, with 2,566 and 2,673 idle cycles, at seed 1 with the stated
  loop, and 407 and 405 again at seed 2.
* The design table's measured column (405, 809, 888, 935, 985 and 1000 at
  loops of 43, 21, 19, 18, 17 and 16 Tl).
* 936 for ``tc2_region``, and the atomic issue times.

Every other figure was recomputed by hand or by reading.

.. list-table::
   :header-rows: 1
   :widths: 6 8 50 36

   * - ID
     - Severity
     - Finding
     - What would settle it
   * - TR-1
     - serious
     - The conclusion is shown only for traffic in which one peer sends at
       a time. The interface notes (Credits) say that the reset limits suit
       two active peers, and the plan's Traffic of the specification and of
       the testbench says that the two peers send at the same time. With
       both peers sending, 4 + 4 flits need a loop of at most 33.9 Tl. The
       proposal's own row "credit from room, present stages" gives 21 Tl,
       and TP-2's split of 12 TC0 flits (48 entries, TC2 16, within the
       required macros) with today's credit-on-drain stages needs at most
       50.8 Tl against the 43 Tl stated. Neither design is evaluated, so the
       attempt does not test the options that TP-1 and TP-2 pointed to.
     - Budgets and the interface notes say whether the two peers' runs
       overlap. If they do, the plan takes the 12-flit split and the
       credit-from-room design through the same loop and storage arithmetic,
       and the variant measures them with overlapping runs.
   * - TR-2
     - serious
     - With overlapping runs the present RTL is held back by the limits of
       the second proposal, not by the loop. Run with both peers queued at
       once and the project's link model, seed 1 gave 972 out and 736 in.
       Inbound stayed between 728 and 751 for any peer credit-to-flit delay
       from 1 to 17 Tl, and ``lnk_tx`` carried 244 TC1 beats. This is the
       second proposal's row "RTL as it stands, new traffic" (972, 735),
       where write acks leave in order and the request records run out. The
       third proposal drops these limits, and TP-3 to TP-6, without saying
       so. With the stated loop and overlapping runs the figures were 404
       and 718.
     - The plan says whether the write-ack store, the 96-cycle ride bound
       and the third open burst are withdrawn or still needed, and the goals
       row names them as a cause.
   * - TR-3
     - minor
     - "The block serves one peer at a time" holds for the RTL, by reading:
       ``tl_packetizer`` keeps one request descriptor per class
       (``req_next_valid``, ``req_data_valid``), pops headers in FIFO order and
       keeps ``cls_peer`` while a class holds data, and the outbound TC0 region
       holds two 16-beat writes. The bound 51 x L / 16 + 17 <= 72 is right
       for an overlap of one write. The 32/16/16 split of the outbound queue
       and one open message per class are the plan's own choices, though,
       and the alternative is not examined. At L = 21 a lone peer carries
       0.76 of the link, so two peers must both send about 76% of the time
       to average 0.944, which likely needs a backlog of well over two
       writes (not shown).
     - Give the outbound backlog that serial runs need at L = 21 Tl with one
       open message per peer, against what the outbound queue allows after
       TC1 and TC2.
   * - TR-4
     - minor
     - ``ok0`` in ``tl_req_record`` claims 4 x (``out0_next`` + ``parsing0_next`` +
       1) entries against 32 - ``data_used0``. A flit being parsed counts in
       ``parsing0`` until its entries reach ``data_used0``, so a credit at the
       first beat needs 36 + ``data_used0`` entries. With 13 to 14 in use at
       1000, the 4 Tl share needs 49 to 50 entries (52 in whole flits), not
       48. The 4 Tl path itself is confirmed by reading.
     - Redo the storage item with the claim as the RTL makes it, and give
       the share that a 48-entry region allows at 1000.
   * - TR-5
     - minor
     - The 6 Tl carriage is called a floor, but it counts the crossing at its
       longest (two flops and a full cycle of phase), and the two link-layer
       registers are assumptions. As a floor the carriage is 5 Tl each way,
       so the floor design's loop is 14 Tl against 16.9. On a real link with
       flight, deskew and framing the one-peer conclusion stands anyway.
     - Call 6 Tl the stated carriage rather than a floor, or give both. The
       integration notes state the carriage that the figures assume.
   * - TR-6
     - minor
     - The peer's credit-to-beat delay is 5 Tl here, while Outbound credit
       loop, the second proposal and RC-2 give 6 Tl for the same stages.
       ``lnk_tx_credit_valid`` goes straight to ``tl_credit`` ``ret_valid``
       (``tl_link_side``), then ``ret_hit``, ``pool_ok``, ``flit_first``, ``s1_valid``
       and ``tx_valid`` follow. That is 5 Tl, but only when no flit is open.
     - Correct the earlier sections, and state that 5 Tl holds only when the
       packetizer is idle.
   * - TR-7
     - serious
     - The formula claim holds: ``case_atomic_backlog`` and
       ``atomic_backlog_rate`` compute (N - 1) x 1000 / (span + 1), so one
       issue a cycle reads 968 for 32 issues and 983 for 60. The RTL also
       loses a cycle of its own, though. By running, AR 16 comes at cycle 17
       and AR 32 at cycle 34, so a corrected formula (N over span + 1) would
       read 969 and 952, still short. The plan's Atomics budget (2L + 4 = 12
       cycles with 16 entries) predicts no stall. A probe of ``i_issue`` to
       ``rc_free`` in ``tl_atomic`` gave 13 to 14 cycles, which does not fit the
       proposal's "entries live 17 cycles". The cause is not traced. Saying
       that no RTL can show 1000 hides a real RTL shortfall.
     - The specification gives the formula (RC-13) and the testbench's
       writer corrects it. Trace the stall at the 17th issue (``table_full``,
       ``atom_ar_ready``, ``grant_atom_read`` in ``tl_axi_initiator``), then fix it
       or restate the budget.
   * - TR-8
     - minor
     - The figures 405 to 408, the measured design column, the ``data_used0``
       occupancy and the issue times come from a variant and probes that are
       not in the repository, yet the goals row cites them. They were
       reproduced with separate plusargs (407 and 405 at seed 1; outbound
       only 405, 809, 888, 935, 985 and 1000).
     - Keep the variant behind plusargs, with ``workload`` and its activity
       left as they are, and name the plusargs in the plan.
   * - TR-9
     - minor
     - Two costs are given as bars. A 48-entry region can still use a Gray
       pointer, since an even count can be Gray-coded. A TC2 region of 16
       entries does not lower the ``workload`` atomic figure, which already
       uses 16 atomics; only ``tc2_region`` would change.
     - List both as costs of the split, not as reasons against it.
   * - TR-10
     - minor
     - "Larger limits and queues" mixes documents. The queue size (five
       64x64 macros, 64 entries) comes from the requirements. Limits above
       4 + 4 within 64 entries mean a smaller TC2 region, which changes the
       RTL too. With one peer at a time at 43 Tl each peer needs 11 TC0
       flits, and either peer can be the active one: 22 flits (88 entries),
       so for that traffic the conflict is with the requirements, not with
       the interface.
     - The plan and the goals row name which document must change and what
       RTL change follows.

The proposal does what TP-1 and TP-2 asked: it states one carriage and one
peer model for both directions. Its loop arithmetic checks out against the
RTL and against runs, and for runs that reach the block one peer at a time
its negative result is sound, and firmer still on a real link. The wider
conclusion does not yet stand. It is not shown for two peers sending at
once, which the interface's two active peers implies, and for that case the
proposal's own figures leave room for a block change within the required
macros. The present RTL is then held by the ack and record limits of the
second proposal, which the third drops without saying so. The atomic
shortfall is partly an RTL stall, not only the formula. We therefore do not
count this as the third well-founded attempt on the two-peer rate. The
specification must first decide whether the peers overlap, and the plan
must then evaluate the 12-flit or credit-from-room design for that traffic.

Review of the fourth proposal for the two-peer rate
---------------------------------------------------

The subsection Fourth proposal for the two-peer rate: peers sending at once
of the plan was reviewed against the interface notes, the rest of the plan,
the earlier reviews (RC, TP and TR rows) and the RTL and bench of
a7210a9 to 7e1f99e over 657c283. We built the bench of 7e1f99e with the
RTL of 657c283 and with that of 7e1f99e (which equals a8b7455), and ran
it in a working copy. The probe of a7210a9 was used
for the counts on 657c283, because the probe of 7e1f99e reads store signals
that the older RTL lacks. Checked by running:

* ``overlap`` at seeds 1 to 10 (982 to 983 out, 999 to 1000 in, 968), at
  seed 1 on 657c283 (972, 737, 939, with 3,710 cycles held by the record
  term, 23.3 records in use, 0.75 credits at the peers, 44.6 Tl to a
  credit, 122 acks riding and 61 in TC1 flits), and with ``+link_loop``
  (404 and 734 before, 395 and 793 after).
* ``workload`` (801 and 801 before, 803 and 801 after), ``tc2_region``
  (936 and 983, failing), ``strobed_rate`` (530), ``ack_store`` with and
  without ``+store_local_reset`` on both RTLs.
* On a8b7455 the CI list, ``five_headers``, ``reset_open``, ``random`` at
  seeds 1 to 20 and ``reset_all`` at seeds 1 to 6, all passing.

A monitor and two cases were added in the working copy only and are not
kept. The monitor bound into the bench prints reset edges, ``tgt_`` AW and B
handshakes and the packetizer's TC0 header pops, and counts the hazard
cases named below. Case ``rv_starve`` has peer 2 read two-beat lines at the
full rate while peer 1 sends single-beat writes every 40 Tl and the block
sends nothing to peer 1. Case ``rv_reuse`` is the atomic backlog of
``workload`` with 48 one-group ADDs (mask 0x0F) from peers 1 to 4 whose
lines repeat every 17 atomics. One run also set the store's due age to 25
in place of 32, and one masked the freed entry out of the atomic unit's
line compare (FR-1). These builds had the C++ compiled unoptimized. Coverage,
mutants, the gate-level bench, synthesis and ``signoff`` were not run.

The derivations of what holds each direction are right and the figures
reproduce. Inbound on 657c283 is held by the record term, and the records by
acks leaving the TC1 header FIFO in order. After the store it is held by
the data term at a loop of 32.3 Tl against 33.9 Tl. Outbound is held by
TC1 flits for acks that fall due in the gaps between a peer's runs (264
beats against the 250 that the window leaves) and by one idle cycle at
each change of peer.

.. list-table::
   :header-rows: 1
   :widths: 6 8 52 34

   * - ID
     - Severity
     - Finding and evidence
     - Resolution
   * - FR-1
     - serious
     - The same-cycle reclaim of 08ecb83 breaks atomicity. The line compare
       in ``tl_atomic`` (``table_match``) reads the registered
       ``in_flight``, ``tail`` and ``entry_line``. In the cycle in which the
       oldest entry is freed (``rc_free``) and taken again by the atomic in
       the issue stage, the atomic in the compare stage advances with it
       (``c_advance``). If its line is that of the freed entry and not that
       of the issuing atomic, it records a hit with ``i_pred`` on the reused
       slot, then waits for the new occupant and forwards that atomic's
       result, which belongs to another line. On 657c283 the issue waited a
       cycle, ``in_flight`` had cleared and no such hit arose. Case
       ``rv_reuse`` fails at seeds 1, 2 and 3 on a8b7455 with wrong old
       values in two atomic responses (peer 1 tag 6, peer 2 tag 10) and one
       local line left wrong, and passes at the same seeds on 657c283. The
       monitor shows the stale hit once, at 1010.5 ns on slot 7. The
       existing runs reuse a slot in this way 76 times in ``workload`` and
       184 times in ``tc2_region`` but never with such lines. The plan's
       check of a reused slot by reading covers the table state and not
       the compare stage.
     - Leave the entry freed in the cycle out of the compare (clear its bit
       of ``table_match`` while ``rc_free`` names it), so that the follower
       reads memory, whose write has completed. With that mask in a working
       copy, ``rv_reuse`` passes at seeds 1 to 3, and ``workload`` (968),
       ``tc2_region`` (983), ``atomics``, ``overlap`` and ``random`` at seed
       7 give the results of a8b7455. Add ``rv_reuse`` to the bench and
       correct the comment that different events never meet on one entry
       in a cycle.
   * - FR-2
     - serious
     - The outbound figure rests on a reading of the ride bound that the
       interface does not state. The store counts an ack's age from its
       entry, and only when the oldest entry reaches 32 does it ask for a
       TC1 flit. The ack then reaches ``lnk_tx_`` after the flit in
       progress, the flit's opening, ``s1_valid`` and ``tx_valid``. In
       ``overlap`` at seed 1, 67 of 251 acks left the store more than
       32 Tl after entering it (at most 37), ``ack_store`` reaches 48 and
       ``random`` at seeds 1 to 20 reaches 49 to 138. With the due age set
       to 25, so that every ack is on ``lnk_tx_`` within 32 Tl of entering
       the store (at most 30 Tl to leave it, plus two registers), ``overlap``
       gives 935, 953 and 938 out at seeds 1 to 3 with 116, 97 and 113 TC1
       flits, and 1000 in. The figure of 982 to 983 thus holds only if the
       bound is the time after which a TC1 flit is asked for, not the time
       by which the ack is on the link. TP-8 asked for the bound at the
       ports, and it is still not stated.
     - The interface states, in Beats, the event from which the bound is
       counted (for instance the ``ini_`` B of the write's last fragment)
       and the port at which it ends, with the flit in progress, the
       crossing, TC1 flits to other peers and TC1 credit as its terms. The
       plan then gives the outbound figure at that bound, or the RTL opens
       the flit early enough to keep it.
   * - FR-3
     - serious
     - A due ack has no priority over TC1 responses, so its wait has no
       bound. ``head_ok[1]`` turns to ``ack_peer[0]`` only when the TC1
       FIFO head is not a response, and it does so before the pool check,
       so a response at the head, with credit or without it, keeps the due
       ack from opening a flit. In ``rv_starve`` on a8b7455 an ack left the
       store up to 315 Tl after entering it, and the due ack stood behind a
       response in 1,371 link cycles. From a write's last data beat on
       ``lnk_rx_`` to its ack on ``lnk_tx_`` the median was 140.5 ns and the
       worst 308.5 ns, against 213.4 ns and 280.9 ns on 657c283, so the store
       helps the median and not the worst case. In ``random`` at seeds 1
       to 20 a due ack stood behind a response in 6,571 cycles. By reading, a
       due ack whose peer has no TC1 credit also holds back every other
       peer's due ack, since only entry 0 is tested. No check in the bench
       reads the bound, and both runs pass.
     - At each flit boundary give the TC1 class to a due ack ahead of the
       FIFO head, and test the pool of the ack's own peer for each stored
       peer rather than entry 0 alone. The link model checks the bound as
       the interface will state it (FR-2).
   * - FR-4
     - serious
     - The figures that the sign-off reads do not change. Its goals are the
       ``workload`` figures (801, 801 and 939 in the targets table), and
       ``workload`` on a8b7455 gives 803, 801 and 968. ``overlap`` prints
       figures of its own name, and neither ``overlap`` nor ``ack_store`` is
       in the bench's CI list. The plan's Traffic of the specification and
       of the testbench asks the testbench's writer to change ``workload``
       itself, and that has not been done.
     - The testbench's writer adopts the overlapping traffic in
       ``workload``, or the goals name the ``overlap`` figures. ``overlap``
       and ``ack_store`` join the CI list.
   * - FR-5
     - minor
     - The sentence "None reaches it while the packetizer keeps header
       order" goes beyond the arithmetic. The window leaves 500 beats beside
       4,000 data beats, 250 of them for headers. One TC1 flit for each of
       the 60 run gaps is 240 beats, so a packetizer in header order that
       loses no cycle at a change of peer and sends one TC1 flit a gap would
       reach about 1002. The measured 66 flits and 61 idle cycles miss that
       by 24 and 61 beats. With the bound counted at the port (FR-2) the
       margin is gone.
     - Give the statement as an estimate, with the margin of about ten
       beats, and tie it to the bound that the interface adopts.
   * - FR-6
     - minor
     - The ``+store_local_reset`` failures of ``ack_store`` reproduce on
       657c283 (30 poisoned-beat failures and two of AWID 3) and on a8b7455
       (31 and two). Neither is an RTL fault.

       The poisoned beats. The link side sees the fabric reset at once,
       since ``peer_rst`` is asserted asynchronously (same time stamp as
       the fall of ``rst_fab_n``). A header popped before the reset still
       leaves later, through ``s1_valid`` and ``tx_valid`` or after the data
       of the write ahead of it. On 657c283 a header was popped at
       3503.4 ns, ``rst_fab_n`` fell at 3505.4 ns and the header beat left
       at 3506.1 ns. On a8b7455 the same three times were 1874.8, 1876.7 and
       1877.4 ns, and 5251.2, 5256.7 and 5260.1 ns. The interface (Resets,
       Fabric reset alone) speaks only of a message that has started on
       ``lnk_tx_``, and says nothing of one that the link side has taken but
       not started. Sending it poisoned is safe, since the peer writes no
       strobes and answers SLVERR. The link model enforces a rule that the
       interface does not give, and the bench's comment on the cause (the
       link side not yet seeing the reset) does not match the trace.

       The AWID 3 overtakes. On 657c283 the writes of lines 0xac0 to 0xaf0
       (AWID 0 to 3) are taken at 2776.5 to 2779.5 ns and lost to the fabric
       reset at 2792.4 ns without a pop, and the reference model keeps them
       as dead writes. Lines 0xb00 to 0xb30 are taken at 3054.5 to 3057.5 ns
       and a link reset falls at 3075.1 ns, so the model appends them to the
       dead writes. 0xb00 to 0xb20 complete with SLVERR unsent, and 0xb30
       (AWID 3, epoch 1) is sent at 3392.3 ns. ``match_write`` finds it among
       the dead writes and its order check finds 0xaf0 ahead with AWID 3,
       a write of an earlier generation that can never arrive. The second
       failure (0xb70 against 0xbb0) and both on a8b7455 are the same. The
       block sent one write with AWID 3 in each generation.
     - The interface says that a message whose header the link side has
       taken from its queue when it sees a fabric reset is still sent, with
       its data beats poisoned. The link model accepts such a message. The
       reference model's order check compares only writes of one
       generation. ``+store_local_reset`` then becomes the default of
       ``ack_store``.
   * - FR-7
     - minor
     - Hazards that the runs reach seldom or never, from the monitor's counts over the CI
       list, ``overlap``, ``ack_store``, ``random`` at seeds 1 to 20 and
       ``reset_all`` at seeds 1 to 6. Three open bursts never meet a link
       reset, and meet a full ``ini_`` W buffer in two cycles, all in
       ``random``. A slot reused in its freeing cycle never sees an error
       write response, which is the case that the new guard on
       ``entry_resp`` exists for. An ack rides in a strobed write's gap beat
       nine times, all in ``random``, and in the cycle before a fabric
       reset twice. ``ack_store`` moves its resets in steps of 6 Tl, as the
       plan says.
     - We ask for the directed runs of TP-3, TP-4 and RC-15. They are a
       run with three bursts open, ``ini_wready`` held and a link reset at
       each cycle, an atomic backlog with an error write response at the
       reuse cycle, the ``rv_reuse`` lines, and ``ack_store`` with the
       fabric reset moved over each cycle of an ack's entry and exit.
   * - FR-8
     - minor
     - Places where the interface must change for the store.

       * Beats, the ride bound (FR-2).
       * Beats, "sent in a TC1 flit of its own". The TC1 flit carries that
         peer's other stored acks, one to a header or pad beat, and the
         peer's responses.
       * Beats, "Unused slots and pad beats are all zeros" and "a pad takes
         that place". Acks now ride in TC1 pads and, as before, in TC0 and
         TC2 pads and in the gap beat of a strobed write (TP-5).
       * Resets, Fabric reset alone. A message taken but not started
         (FR-6), and an ack waiting in the store counts as not answered, so
         a write that was performed is answered with SLVERR.

       Ordering, credits and response codes need no change. Acks to one
       peer leave oldest first, each frees its record once
       (``free_idx`` from the store, never with a TC1 pop), the response
       field is kept (header bits 60:46), and both resets clear the store
       while a fabric reset leaves the records for the answer sweep.
     - Write these into the interface notes with the RTL change, and update
       the ``tl_packetizer`` note with the age's start and the TC1 flit's
       contents.
   * - FR-9
     - minor
     - The opening says that inbound now reaches 1000. It gives 999 at
       seed 3. On the stated link loop inbound is 793 and outbound falls
       from 404 to 395 with the changes.
     - Give 999 to 1000, and the stated-loop figures beside the targets.
   * - FR-10
     - minor
     - Timing is unchecked on two new paths in one fabric cycle, from
       ``atom_b_valid`` through ``rc_done``, ``atom_rsp_ready`` and
       ``rc_free`` to ``table_full``, ``atom_ar_valid``, the initiator's AR
       grant and the table's write enables, and the store's oldest-of-eight
       pick into ``ride``, ``free_idx``, ``s1_ack`` and the compaction. TP-10
       asked for synthesis at SS before the change. The costs are generic
       cells, and the initiator's count falls by 128 while it gains state,
       which is not explained.
     - Synthesize the three units at SS with the constraints of the last
       run and give ASAP7 cells.
   * - FR-11
     - note
     - The probe of 7e1f99e does not build with the RTL of 657c283
       (``ack_load``, ``ack_valid``), so the counts in What holds the
       present RTL come only from the probe of a7210a9. With that probe
       they reproduce exactly.
     - Name the probe's commit beside those counts.

Verdict per target:

* ``out_beats_per_kcycle``. We count this as a well-founded attempt in its
  tracing and arithmetic, and the target is missed. The best figure is
  983 in ``overlap`` (803 in ``workload``, 395 on the stated loop), and
  with the bound kept at the port it is 935 to 953.
  The cause is the TC1 flits of acks that fall due between runs, plus one
  idle cycle at each change of peer. Reaching 1000 needs an interface
  decision on the bound.
* ``in_beats_per_kcycle``. A well-founded attempt. The target is met in
  ``overlap`` with the project's link model at nine of ten seeds (999 at
  seed 3). It is not met in the ``workload``
  figure that the sign-off reads (801), nor on the stated link loop (793,
  held by the data term).
* ``atomic_issues_per_kcycle``. Not yet a well-founded attempt, because the
  change that lifts 939 to 968 breaks atomicity (FR-1). The target is missed
  at 968 (983 in ``tc2_region``), capped by the bench's formula (RC-13),
  while the unit issues one group a cycle. The TC2 region never fills (30
  atomics at most), so a full region is not what the figure measures.
