Seamark-TL interface
====================

Seamark-TL is the transaction layer of one scale-up link port. This note gives
everything that is visible at its ports and in its ring registers, so that a
testbench can be written from it. Sizes and rates are derived in the plan
(Seamark-TL plan).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_lnk``
     - in
     - 1
     - link clock, 1.125 GHz (888.889 ps), from the link layer's PLL
   * - ``clk_fab``
     - in
     - 1
     - fabric clock, 1.0 GHz, from the chip clock
   * - ``clk_ring``
     - in
     - 1
     - register ring clock, 250 MHz
   * - ``clk_scan``
     - in
     - 1
     - scan clock, 100 MHz, used in test modes only
   * - ``rst_lnk_n``
     - in
     - 1
     - link domain reset, active low, asynchronous assertion
   * - ``rst_fab_n``
     - in
     - 1
     - fabric domain reset, active low, asynchronous assertion
   * - ``rst_ring_n``
     - in
     - 1
     - ring domain reset, active low, asynchronous assertion

The four clocks are asynchronous to each other. Each reset is released
through a two-flop synchronizer in its own domain.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - 1 in ``shift`` and ``capture``, 0 in ``func``
   * - ``scan_en``
     - in
     - 1
     - 1 in ``shift``
   * - ``test_occ_go``
     - in
     - 1
     - rising edge (seen on the domain's clock) starts one capture window
   * - ``test_occ_sel``
     - in
     - 1
     - 0 selects the link controller, 1 the fabric controller
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, one chain each
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

In ``func`` the three functional clocks reach their flops and SRAMs. In
``shift`` ``clk_scan`` reaches every scanned flop and every SRAM clock is
stopped. In ``capture`` the selected controller passes exactly two pulses of
its functional clock after ``test_occ_go`` rises, and the other passes none.
``test_mode``, ``scan_en`` and ``test_occ_sel`` change only while every clock
that they select is low or stopped.

AXI4 target port (``tgt_``)
---------------------------

A 256-bit AXI4 target with 6-bit IDs and 48-bit addresses. Address bits
[47:44] name the peer and bits [43:0] travel to it.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals (direction as seen by the block)
   * - AW
     - in ``tgt_awvalid``, ``tgt_awid[5:0]``, ``tgt_awaddr[47:0]``,
       ``tgt_awlen[7:0]``, ``tgt_awsize[2:0]``, ``tgt_awburst[1:0]``,
       ``tgt_awuser[5:0]``; out ``tgt_awready``
   * - W
     - in ``tgt_wvalid``, ``tgt_wdata[255:0]``, ``tgt_wstrb[31:0]``,
       ``tgt_wlast``; out ``tgt_wready``
   * - B
     - out ``tgt_bvalid``, ``tgt_bid[5:0]``, ``tgt_bresp[1:0]``;
       in ``tgt_bready``
   * - AR
     - in ``tgt_arvalid``, ``tgt_arid[5:0]``, ``tgt_araddr[47:0]``,
       ``tgt_arlen[7:0]``, ``tgt_arsize[2:0]``, ``tgt_arburst[1:0]``;
       out ``tgt_arready``
   * - R
     - out ``tgt_rvalid``, ``tgt_rid[5:0]``, ``tgt_rdata[255:0]``,
       ``tgt_rresp[1:0]``, ``tgt_rlast``; in ``tgt_rready``

Supported transfers are INCR bursts of full 32-byte beats (``AxSIZE`` = 5),
aligned to 32 bytes, of 1 to 16 beats (``AxLEN`` at most 15), that do not
cross a 4 KB boundary. Any other AW or AR is accepted, its W beats are
taken, and it is answered with SLVERR without being sent, and the target
error counter counts it.

Reads
   A read of N beats is split into ceil(N/2) tags of one or two beats, in
   address order, the last of them with one beat when N is odd. Each tag is
   sent as one read request when a tag is free and the peer's TC0 pool has
   credit. Read data returns on R in AR order over all IDs (the block never
   reorders R, which AXI allows), with ``tgt_rlast`` on the last beat of
   each burst. A beat whose tag came back with an error, was lost to a link
   reset, or belongs to a request answered locally carries SLVERR and zero
   data.

Writes
   A write of N beats is sent as one write request of N beats. Its data
   travels with all strobes when every beat has ``tgt_wstrb`` all ones, and
   with strobe beats otherwise. B responses leave in AW order over all IDs.
   A write or atomic takes one of 64 write-ack slots from when it leaves the
   two-entry AW input buffer until its B is loaded for ``tgt_b``, so up to 67
   can be accepted before a B handshake. B carries the write ack's response
   code, DECERR included.

Atomics
   ``tgt_awuser`` non-zero marks an atomic. The burst is one beat
   (``AWLEN`` = 0), or two for compare-and-swap (``AWLEN`` = 1), on one
   32-byte line (``AWADDR[4:0]`` = 0). ``AWSIZE`` = 2 selects 32-bit lanes
   and ``AWSIZE`` = 3 selects 64-bit lanes (lane pairs 0-1, 2-3, 4-5, 6-7).
   The lane mask is taken from the first beat's strobes: a 32-bit lane is
   enabled when its four strobe bits are all set, and a 64-bit lane when its
   eight are. An atomic takes one read tag and one write-ack slot. It returns
   one R beat with the old value of every enabled lane (disabled lanes read
   zero) and, in AW order, one B response. Its R beat never falls inside a
   read burst of any ID: it leaves before the first or after the last beat
   of each burst. Codes of ``tgt_awuser``:

   .. list-table::
      :header-rows: 1

      * - Code
        - Operation
        - New value of each enabled lane
      * - 0x20
        - ADD
        - old + operand (modulo the lane width)
      * - 0x21
        - CLR
        - old AND NOT operand
      * - 0x22
        - EOR
        - old XOR operand
      * - 0x23
        - SET
        - old OR operand
      * - 0x24
        - SMAX
        - signed maximum of old and operand
      * - 0x25
        - SMIN
        - signed minimum
      * - 0x26
        - UMAX
        - unsigned maximum
      * - 0x27
        - UMIN
        - unsigned minimum
      * - 0x30
        - SWAP
        - operand
      * - 0x31
        - COMPARE
        - beat 1 lane if old equals beat 0 lane, else old

   Another non-zero code is answered with SLVERR on R and B without being
   sent. An atomic may use any ``AWBURST``. One with a known code whose size,
   length or address breaks these rules is answered with SLVERR on R and B
   without being sent, and counted in ERR_TGT. An atomic's B and every R
   beat carry OKAY or SLVERR.

Ordering at the target port
   * Reads are not ordered against writes. A read and a write to the same
     address that are both outstanding may be served in either order.
   * A plain write and an atomic with the same AWID are kept in AW order:
     an atomic is not sent until every earlier write with its AWID has its
     write ack, and a write is not sent until every earlier atomic with its
     AWID has its response. Writes with the same AWID to one peer are
     served in order because they share one class.
   * Atomics to one line from this port are applied in AW order.

AXI4 initiator port (``ini_``)
------------------------------

A 256-bit AXI4 initiator with 6-bit IDs and 44-bit addresses, issuing the
requests that peers send. It uses only INCR bursts of full beats
(``AxSIZE`` = 5) of 1 to 16 beats.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals (direction as seen by the block)
   * - AW
     - out ``ini_awvalid``, ``ini_awid[5:0]``, ``ini_awaddr[43:0]``,
       ``ini_awlen[7:0]``, ``ini_awsize[2:0]``, ``ini_awburst[1:0]``;
       in ``ini_awready``
   * - W
     - out ``ini_wvalid``, ``ini_wdata[255:0]``, ``ini_wstrb[31:0]``,
       ``ini_wlast``; in ``ini_wready``
   * - B
     - in ``ini_bvalid``, ``ini_bid[5:0]``, ``ini_bresp[1:0]``;
       out ``ini_bready``
   * - AR
     - out ``ini_arvalid``, ``ini_arid[5:0]``, ``ini_araddr[43:0]``,
       ``ini_arlen[7:0]``, ``ini_arsize[2:0]``, ``ini_arburst[1:0]``;
       in ``ini_arready``
   * - R
     - in ``ini_rvalid``, ``ini_rid[5:0]``, ``ini_rdata[255:0]``,
       ``ini_rresp[1:0]``, ``ini_rlast``; out ``ini_rready``

The local memory may return R and B for different IDs in any order and
interleave R bursts of different IDs. Each write request from a peer is
issued as one AXI burst for each flit that carries its beats (a fragment),
at the running address. Its write ack is sent when the B of its last
fragment arrives, with the worst response of its fragments.

Atomics are executed in lane groups of ``ATOMIC_LANES`` lanes (4 in this
release, so lanes 0 to 3 and 4 to 7 of the line). Each group with an
enabled lane is one issue: a read of the line, the operation in the atomic
unit, and a write with strobes on the group's enabled lanes. Plain reads
share one AXI ID and so do atomic reads, so memory returns each kind in
issue order. When local memory answers an atomic's read with an error, that
lane group is written with no strobes, and the atomic's response carries the
memory's code. Every atomic that took its result by forwarding is answered
SLVERR and written with no strobes. An error on a group's write is returned
in the atomic's response. The rules that keep atomics atomic are stated
below under Same address and same resource.

Link layer port (``lnk_tx_``, ``lnk_rx_``)
------------------------------------------

All link ports are on ``clk_lnk``. Flits move as four 256-bit beats under a
valid and credit protocol: a beat is taken on every cycle in which its valid
is high, and there is no ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lnk_tx_valid``
     - out
     - 1
     - a beat of an outgoing flit
   * - ``lnk_tx_sof``
     - out
     - 1
     - the beat is the first of its flit
   * - ``lnk_tx_hdr``
     - out
     - 1
     - the beat is a header beat
   * - ``lnk_tx_poison``
     - out
     - 1
     - the beat is a data beat whose content is lost (see Resets)
   * - ``lnk_tx_peer``
     - out
     - 4
     - destination peer, constant within a flit
   * - ``lnk_tx_tc``
     - out
     - 2
     - traffic class of the flit, constant within a flit
   * - ``lnk_tx_data``
     - out
     - 256
     - beat content
   * - ``lnk_tx_credit_valid``
     - in
     - 1
     - one flit credit returned to the pool of ``lnk_tx_credit_peer`` and
       ``lnk_tx_credit_tc``
   * - ``lnk_tx_credit_peer``
     - in
     - 4
     -
   * - ``lnk_tx_credit_tc``
     - in
     - 2
     -
   * - ``lnk_rx_valid``
     - in
     - 1
     - a beat of an incoming flit
   * - ``lnk_rx_sof``, ``lnk_rx_hdr``, ``lnk_rx_poison``
     - in
     - 1 each
     - as for ``lnk_tx_``
   * - ``lnk_rx_peer``
     - in
     - 4
     - source peer, constant within a flit
   * - ``lnk_rx_tc``
     - in
     - 2
     - traffic class, constant within a flit
   * - ``lnk_rx_data``
     - in
     - 256
     - beat content
   * - ``lnk_rx_credit_valid``
     - out
     - 1
     - one flit credit returned to the peer ``lnk_rx_credit_peer`` for its
       pool ``lnk_rx_credit_tc``
   * - ``lnk_rx_credit_peer``
     - out
     - 4
     -
   * - ``lnk_rx_credit_tc``
     - out
     - 2
     -

The four beats of a flit may be separated by idle cycles, and a flit
starts only after the previous one has had four beats. The link layer is
expected to deliver received flits in the same form.

Traffic classes
   TC0 carries read and write requests, TC1 every response, TC2 atomics.
   A flit carries messages of one peer and one class, and costs one credit
   of that pool. Write acks (TC1 response headers without data) may also
   ride in free header slots of a TC0 or TC2 flit to the same peer. Read
   and atomic responses travel in TC1 flits only, and no request rides in
   a flit of another class. TC3 is not used and is a protocol error.

Beats
   A header beat (``hdr`` = 1) holds four 64-bit header slots, slot 0 in
   bits [63:0]. Data beats (``hdr`` = 0) follow the header beat that holds
   their messages, in slot order, and a message's data may continue into
   later flits of the same peer and class. A new header beat appears only
   when every data beat of the previous one has been sent. Unused slots and
   pad beats are all zeros (type 0) and are sent as header beats. A flit is
   padded when the next message goes to another peer or class, and a write
   ack that finds no flit to the same peer within 32 link cycles is sent in
   a TC1 flit of its own. The 32 link cycles count from when the ack reaches
   the head of the outbound response queue, which holds acks and responses
   to every peer in the order in which they were produced.

   In a TC0 or TC2 flit a header beat holds at most one request that
   carries data (a write or an atomic). Read requests and riding write acks
   may fill its other slots. Read responses and atomic responses travel in
   TC1 flits only, and only write acks ride in flits of another class.
   Because flits never interleave below a whole flit, a receiver needs to
   keep, for each peer and class, only the open request with data (TC0 and
   TC2) or the open responses of one header beat (TC1).

Strobe beats
   A strobed write carries its strobes flit by flit. In every flit that
   holds data beats of the write, those data beats are preceded by one
   strobe beat that holds their strobes, beat k of them in bits
   [32k+31:32k] (at most three, since the strobe beat takes a place in the
   flit). Other bits of a strobe beat are zero. A strobe beat counts as a
   beat of its message but not as one of its len + 1 data beats. A header
   beat that opens a strobed write never takes the third beat of a flit,
   where its strobe beat would be left with no data behind it: a pad takes
   that place. When the write's data is poisoned, its strobe beats are sent
   as zeros and the write is answered with SLVERR.

Header
   Every message starts with one 64-bit header:

   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
        - Meaning
      * - 63:61
        - type
        - 0 empty, 1 read request, 2 write request, 3 atomic request,
          4 read response, 5 write ack, 6 atomic response, 7 reserved
      * - 60:59
        - epoch
        - requester's tag epoch, returned in the response
      * - 58:52
        - id
        - read tag (read, atomic and their responses) or write-ack slot
          (write and write ack, 0 to 63)
      * - 51:48
        - len or op
        - data beats minus one (reads: 0 or 1; writes: 0 to 15; read
          response: 0 or 1); for an atomic, the operation: 0 to 7 for ADD
          to UMIN in the order of the code table, 8 SWAP, 9 COMPARE
      * - 47
        - strobed or wide
        - write: strobe beats precede the data; atomic: 64-bit lanes
      * - 46:39
        - mask
        - atomic lane mask (one bit per 32-bit lane)
      * - 47:46
        - resp
        - responses: AXI response code (overlaps the field above, which
          responses do not use)
      * - 38:0
        - line
        - requests: address bits [43:5] at the peer

   Data beats per message: read request none; write request len + 1, plus
   one strobe beat in each flit that holds its data when strobed; atomic
   request one, or two for COMPARE; read response
   len + 1; write ack none; atomic response one. A response with an error
   still carries its data beats, which are zero. An atomic response carries
   zeros in its disabled lanes. A response of another kind for an
   outstanding tag (a read response for an atomic's tag, or the reverse) is
   taken as its answer and not counted.

Poisoned beats
   A data beat with ``poison`` set stands for a beat that its sender lost
   to a reset. The receiver counts it in the message, writes it with no
   strobes, and answers the message with SLVERR.

Credits
   The block keeps one pool for each peer and class, 48 in all. A pool
   counts the flits sent and not yet returned, and a flit is sent only while
   that count is below the limit last applied to the pool from its
   ``CREDIT_LIMIT`` register. A lowered limit takes effect as credits
   return. Inbound, the block returns one credit on ``lnk_rx_credit_`` for
   each flit that it has consumed. A TC1 flit is consumed when it is parsed,
   because every response sinks into storage reserved when its request was
   sent, and its credit returns four link cycles after its first beat. A
   TC0 or TC2 flit is consumed once the block again has room for eight
   flits of its class, counting what open messages already hold, so a
   message that continues into the peer's next flit never holds back that
   flit's credit. The block can
   hold 8 TC0 flits and 8 TC2 flits at once, so the limits that all peers
   use towards this port must add up to no more than that in each class.
   The reset limits (four flits a class) therefore suit two active peers. A
   TC0 or TC2 flit carries at most four request headers. Responses to every
   peer leave in the order in which they were produced, so a peer with no
   TC1 credit holds back the responses behind its own. Give a TC1 limit of 0
   only to a peer that sends this port no requests.

Register ring (``ring_``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - a ring frame arrives
   * - ``ring_in_data``
     - in
     - 64
     - frame
   * - ``ring_out_valid``
     - out
     - 1
     - a ring frame leaves to the next node
   * - ``ring_out_data``
     - out
     - 64
     - frame
   * - ``ring_node_id``
     - in
     - 6
     - this node's number, tied off by the integrator

Frame: bit 63 write (1) or read (0), bit 62 done, bits 61:56 node, bits
55:48 zero, bits 47:32 register address, bits 31:0 data. A frame taken from
``ring_in_`` at one ``clk_ring`` rising edge is on ``ring_out_`` for the
second rising edge after it, and frames stay in order. A frame whose
node matches ``ring_node_id`` and whose done bit is 0 is served: a write
updates the register and a read replaces the data with the register's
value, and both set done. Other frames pass unchanged. A frame with an
unknown address sets done and returns zero data.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x5354_0001
     - block identity
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - bit 0 ERR_CLEAR: writing 1 clears every error count (self-clearing)
   * - 0x0008
     - STATUS
     - RO
     -
     - bit 0 link out of reset, bit 1 fabric out of reset, bit 2 the link
       domain holds credit limits and every ``CREDIT_LIMIT`` write has been
       applied, bits 5:4 current epoch
   * - 0x0100 + 4p
     - CREDIT_LIMIT[p]
     - RW
     - 0x00_04_04_04
     - limits of peer p (0 to 15): bits 7:0 TC0, bits 15:8 TC1, bits 23:16
       TC2, in flits (0 blocks the class)
   * - 0x0200
     - ERR_TGT
     - RO
     - 0
     - target requests answered locally with SLVERR
   * - 0x0204
     - ERR_RSP
     - RO
     - 0
     - responses received with SLVERR or DECERR, or poisoned
   * - 0x0208
     - ERR_STALE
     - RO
     - 0
     - responses dropped for a stale epoch
   * - 0x020C
     - ERR_PROTO
     - RO
     - 0
     - protocol errors in received flits: one for each header slot with
       type 7, a request in a class that does not carry it, a request
       beyond the fourth in a flit, a second request with data in one
       header beat, a read or atomic response in TC0 or TC2, a response
       whose epoch has no request outstanding, a write ack for slot 64 or
       above, or a read response with len over 1; one for each beat that
       no message expects, that opens a message with data while data is
       still owed, or that finds its inbound region or header staging full
       (several of these in one beat count once); one for a beat outside a
       flit, a flit of class 3 or a flit cut short; one for a TC0 or TC2
       flit that arrives while the peers hold no credit of its class
   * - 0x0210
     - ERR_MEM
     - RO
     - 0
     - each R beat and each B that local memory returns with SLVERR or
       DECERR

The error counts are 16 bits and wrap. ERR_TGT and ERR_MEM count in the
fabric domain, and ERR_RSP, ERR_STALE and ERR_PROTO in the link domain. A
reset of the domain in which an event is counted restarts its count from
zero. Events are counted in the domain where they occur and cross to the
ring as Gray-coded counts, so no event is lost however close together they
come. A count read over the ring lags the event by at most eight ring
cycles. A write to a ``CREDIT_LIMIT`` register is carried to the link domain
by a request and acknowledge handshake and changes only that peer's limits.
The register holds its old value in the link domain until the acknowledge,
and STATUS bit 2 reads 0 meanwhile. A second write that arrives during a
handshake is applied after it.

Same address and same resource
------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two atomics to one line at this port's memory, from any peers
     - Applied one after the other, in the order in which their last
       operand beats arrive on ``lnk_rx_``. The second takes the first's
       result by forwarding and reads no memory. Every requester sees the
       old value of a serial order.
   * - Atomic and plain write to one line at this port's memory
     - Serial: a write that finds an atomic on its line in the atomic unit
       (in the table, the compare stage or the issue stage) waits until that
       atomic's write response; an atomic that finds an older plain write to
       its line without a write response waits for it. The final value is
       that of one order.
   * - Read and write to one address at this port's memory
     - Order free: a read issued while a write to the same bytes is
       outstanding returns the old or the new data.
   * - Write then atomic with one AWID at the target port
     - AW order (see Ordering at the target port).
   * - Same-ID writes to two peers, acks out of order
     - B responses leave in AW order.
   * - Tag reuse
     - A tag is free again once its last beat has been read from the reorder
       buffer; that beat, and at most one before it, may still be waiting on
       R. Tags are taken and freed in circular order, so a tag is reused only
       after all 127 others have been taken. Reads and atomics answered
       locally take a tag too, so the tags seen on ``lnk_tx_`` skip theirs.
   * - Credit return and use in one cycle
     - A credit that returns in the cycle in which the pool sends a flit is
       counted, and the flit is sent if the count before both was below the
       limit.
   * - Ring write to a limit in use
     - Applied between flits. Flits already sent keep their credits.
   * - Resets against traffic
     - See Resets.

Resets
------

A reset of one domain alone clears that domain's logic, except that a ring
reset leaves the credit limits in force (see Ring reset alone). Every ready,
valid and credit-return output of a domain is forced low while its reset is
asserted, from the first moment of assertion, so no port completes a
handshake during a reset.

Link reset alone (``rst_lnk_n``)
   * Every queue between the domains is emptied from both sides.
   * Reads and writes that were sent and not answered complete with SLVERR
     on R and B, in order. Target requests are held (ready low) from at
     most one fabric cycle after ``rst_lnk_n`` falls until the link side is
     out of reset again and its credit limits are applied.
   * A peer request that the fabric side has started on ``ini_`` is
     finished there: remaining W beats go with no strobes up to WLAST, and
     its response is dropped.
   * The credit pools are re-initialized from the ring's limits by a new
     handshake. The link layer is assumed to re-initialize its peers at the
     same time, so no response to an earlier request arrives afterwards.
   * The tag epoch is kept.

Fabric reset alone (``rst_fab_n``)
   * Every queue between the domains is emptied from both sides.
   * A message that has started on ``lnk_tx_`` is finished with poisoned
     data beats up to its stated length. A request that the link side had
     taken from its queue before it saw the reset still leaves, with the
     epoch from before the reset and its data beats poisoned. Its response
     is dropped as stale.
   * The link side answers every peer request that it has accepted and not
     answered, whether still queued or already taken by the fabric side,
     with an error response of its type, and returns its credits.
   * The tag epoch advances by one. A response whose epoch differs from
     the current one is dropped before the reorder buffer or write tracker
     and counted in ERR_STALE. A response whose header arrived before the
     fabric reset and whose data beats continue after it is dropped from
     that point on and counted once in ERR_STALE. The link side counts, for
     each epoch value, the requests sent whose response header has not yet
     arrived. When the epoch advances onto a value whose count is not zero,
     that epoch stays closed until the count reaches zero: no request goes
     out with it, and every response that carries it is dropped as stale. A
     link reset clears the counts.
   * A response that arrives less than two link cycles before ``rst_fab_n``
     falls may be taken or dropped as stale.

Ring reset alone (``rst_ring_n``)
   Registers return to their reset values, but no handshake follows, so
   the credit limits in force in the link domain stay those last applied
   and STATUS bit 2 reads 1. A later write to ``CREDIT_LIMIT[p]`` applies
   that peer's register alone, and a link reset applies all sixteen as they
   then read. A limit write that the reset overtakes may or may not be
   applied. Error counts restart from zero when the reset ends, and events
   before then are not counted. Traffic is not disturbed.

All together
   Every domain starts empty, the epoch is zero, and the credit limits are
   applied once the ring is out of reset.

Resets that meet
   Resets that overlap, or follow one another within 256 ns, leave the
   epoch free. Responses to earlier requests are still dropped as stale,
   or, after a link reset, do not arrive.

Minimum length
   Each reset must be held for at least 64 ``clk_ring`` cycles (256 ns).
   This covers the two-flop synchronizers and flush handshakes of every
   domain that the reset must reach. After a reset ends, the first access
   may be made in the next cycle: ready outputs stay low until the logic
   behind them is ready.
