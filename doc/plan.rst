Seamark-TL plan
===============

Seamark-TL is the transaction layer of one scale-up link port of an AI
training accelerator. Local reads, writes and atomics enter on a 256-bit
AXI4 target port (``tgt_``), are packed into 128-byte flits of four beats
and leave towards the link layer (``lnk_tx_``). Requests from remote peers
arrive from the link layer (``lnk_rx_``) and leave on a 256-bit AXI4
initiator port (``ini_``) to local memory, where an atomic unit performs
read-modify-write. Read responses come back out of order and a reorder
buffer returns them in request order. The ports, message format and ring
registers are given in Seamark-TL interface. We build one flat level,
``seamark_tl``, in ASAP7.

Clock domains
-------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Units
   * - ``clk_lnk``
     - 888.889 ps
     - ``tl_packetizer``, ``tl_credit``, ``tl_rx_parse``, ``tl_rob_write``,
       ``tl_req_record``
   * - ``clk_fab``
     - 1000 ps
     - ``tl_axi_target``, ``tl_tag_alloc``, ``tl_write_track``,
       ``tl_rob_release``, ``tl_outq_write``, ``tl_inq_read``,
       ``tl_atomic``, ``tl_axi_initiator``
   * - ``clk_ring``
     - 4 ns
     - ``tl_ring_node``
   * - ``clk_scan``
     - 10 ns
     - every scanned flop in ``shift``, ring flops in ``capture``

The two fast domains meet only at the memories and at small Gray-pointer
FIFOs (``tl_async_fifo``). Every SRAM is written in one domain and read in
the other, or read and written in one (the tag table).

Resets inside the block
-----------------------

Each domain has its own reset, released through ``tl_reset_sync``. Its
output (``rst_<d>``, active high) is asserted asynchronously and released on
the domain's clock. Functional flops use it as a synchronous reset, because
ASAP7's scan flop has no asynchronous reset.

Each fast domain also sees the other fast domain's reset through a
synchronizer (``peer_rst``, high while the other domain is in reset, as seen
here). The pointers of every queue and FIFO between the two domains are
reset by ``rst | peer_rst`` on both sides, so a reset of either side empties
them from both sides. State that must survive the other side's reset (credit
pools, request record, epoch, outstanding tags) is reset by ``rst`` alone and
reacts to ``peer_rst`` as the interface note describes.

Every ready, valid and credit-return output port is the AND of its register
and the inverse of the asynchronously asserted reset of its domain, so it
falls at the first moment of the reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Entry
     - Write side
     - Read side
   * - Reorder buffer
     - 8 x ``fakeregfile_128x64``
     - two banks of 128 x 256; bank 0 holds beat 0 of each tag, bank 1 beat 1
     - ``tl_rob_write`` (lnk)
     - ``tl_rob_release`` (fab)
   * - Tag table
     - 1 x ``fakeregfile_128x64``
     - 128 x 64: ARID, beats, last-of-burst, atomic flag, write slot
     - ``tl_tag_alloc`` (fab)
     - ``tl_rob_release`` (fab)
   * - Outbound queue
     - 5 x ``fakeregfile_64x64``
     - 64 x 320: data [255:0], strobes [287:256], beat flags [319:288]
     - ``tl_outq_write`` (fab)
     - ``tl_packetizer`` (lnk)
   * - Inbound queue
     - 5 x ``fakeregfile_64x64``
     - 64 x 320, as above
     - ``tl_rx_parse`` (lnk)
     - ``tl_inq_read`` (fab)

``tl_sram_1r1w`` (parameters ``WIDTH``, ``DEPTH``) wraps a row of macros
with one write port (``wclk``, ``wen``, ``waddr``, ``wdata``) and one read
port (``rclk``, ``ren``, ``raddr``, ``rdata``, valid the cycle after
``ren``), and a ``tl_clock_gate`` on each clock. Each gate's enable is the
port's enable ANDed with NOT ``scan_en``, so SRAM clocks stop in ``shift``.
Beat flag bit 288 marks a poisoned beat; the other flag bits are written as
zero.

Queue regions
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Queue
     - Class
     - Data entries
     - Header FIFO
   * - Outbound
     - TC0 (write data)
     - 0 to 31
     - 16 x 74
   * - Outbound
     - TC1 (response data)
     - 32 to 47
     - 16 x 74
   * - Outbound
     - TC2 (atomic operands)
     - 48 to 63
     - 16 x 74
   * - Inbound
     - TC0 (write data)
     - 0 to 31
     - 32 x 80
   * - Inbound
     - TC2 (atomic operands)
     - 32 to 63
     - 32 x 80

Each region is a circular buffer with a write pointer in the writing domain
and a read pointer in the reading domain. The read pointer (offset within
the region plus a wrap bit, Gray-coded and registered) goes back to the
writer through ``tl_sync``, which gives the writer its free space. The
headers travel in a ``tl_async_fifo`` per region. Each header FIFO keeps its head entry
in flops on the reading side, so the reader's logic starts from a register.
An entry leaves the FIFO's storage when it moves into the head, so the
writer's count of entries in use (which the inbound credit check reads)
leaves out the head entry, and the FIFO holds one entry more than its
storage.

A header is pushed only after every data entry of its message (or
fragment) has been written, so a header that the reader sees names data
that is complete in the reader's domain.

Outbound header FIFO entry (74 bits): ``{peer[3:0], record[5:0],
header[63:0]}``, where header is the link header of the interface note and
record is the request record index that a response frees (zero for
requests). The epoch field of a request header is filled in by the
packetizer when it is sent. In the region a message occupies its N data
entries. The strobes sit in each entry's strobe column, and the
packetizer builds each flit's strobe beat from the entries that the flit
carries.

Inbound header FIFO entry (80 bits), one per fragment: ``{record[5:0],
peer[3:0], first, last, poison, 3'b000, header[63:0]}``. For a write the
header's line field is the fragment's first line and its len field the
fragment's data beats minus one; strobes are already in each data entry's
strobe column, and the strobed bit is zero. For reads first and last are
both set. Poison is set when any beat of the fragment was poisoned. A
fragment is the part of one message whose beats arrive in one flit.

In the TC2 region an atomic's entry carries the region offset of its first
operand in place of the flags: offset bits 4:3 stand where first and last
are, and bits 2:0 in the zero bits. A compare-and-swap whose second operand
arrives in a later flit takes both of its data entries when its first
operand arrives, and another peer's atomic may be written between the two.
The fabric side therefore reads TC2 operands at the offsets that the
headers name, in header order, and releases entries to the writer in
region order once they have been read.

Other crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Carries
     - Form
   * - ``tl_rob_write``
     - ``tl_rob_release``
     - tag completion ``{tag[6:0], resp[1:0]}``
     - ``tl_async_fifo`` 16 deep
   * - ``tl_rx_parse``
     - ``tl_write_track``
     - write ack ``{slot[5:0], resp[1:0]}``
     - ``tl_async_fifo`` 16 deep
   * - ``tl_ring_node``
     - ``tl_credit``
     - 48 limits of 8 bits
     - four-phase request and acknowledge, data held stable
   * - link and fabric units
     - ``tl_ring_node``
     - error counts
     - 16-bit Gray counts through ``tl_sync``
   * - ``tl_inq_read``
     - ``tl_rx_parse``, ``tl_credit``
     - inbound region read pointers
     - Gray pointer through ``tl_sync``
   * - ``tl_packetizer``
     - ``tl_outq_write``
     - outbound region read pointers
     - Gray pointer through ``tl_sync``

Every crossing is bounded in the SDC by ``set_max_delay
-ignore_clock_latency`` of 888.9 ps (the smaller period) with ``set_false_path
-hold``, in every mode.

Units
-----

Fabric side (``clk_fab``)
~~~~~~~~~~~~~~~~~~~~~~~~~

``tl_axi_target``
   Accepts AW, W and AR. Checks each request against the supported forms
   and answers unsupported ones locally with SLVERR. Splits reads into tags
   through ``tl_tag_alloc``, hands writes and atomics with their data to
   ``tl_outq_write``, and holds a write or atomic behind an earlier one of
   the other kind with the same AWID until it completes. Holds every ready
   low while its own or the link domain's reset is seen.

``tl_tag_alloc``
   128 tags in circular order. Writes the tag table entry (ARID, beat
   count, last-of-burst, atomic, write slot) and issues the read request
   header. An atomic takes its tag only between two read bursts, so that
   its R beat never falls inside one. A count of read tags not yet matched
   by atomic tags (up to seven) shares the tags: while it is above zero an
   atomic wins the gap after a burst, and at zero a waiting read wins. A
   waiting read therefore follows at most seven atomic tags after the
   burst in progress, and a waiting atomic at most one read burst.

``tl_rob_release``
   Keeps a done bit and a response code for each tag. Pops tag completions,
   and releases the oldest tag once it is done: reads the tag table and the
   ROB bank of each beat and drives R through an output register. An
   atomic's release also completes its write slot in ``tl_write_track``.
   While the link domain is in reset, every outstanding tag completes with
   SLVERR.

``tl_write_track``
   64 write-ack slots, taken at AW acceptance and released in AW order.
   Drives B.

``tl_outq_write``
   Arbitrates between target requests (TC0 writes and read headers, TC2
   atomics) and initiator responses (TC1), writes data entries with their strobes
   into the outbound regions, and pushes each header once its data is
   written.

``tl_inq_read``
   Pops inbound fragment headers (TC0 and TC2), reads their data entries,
   and dispatches reads and writes to ``tl_axi_initiator`` and atomics to
   ``tl_atomic``. Advances the inbound read pointers.

``tl_atomic``
   ``ATOMIC_LANES`` lanes of 32 bits (8 planned, 4 chosen after the first
   synthesis, see the run records). An issue carries one lane group, so an
   eight-lane atomic is two issues in adjacent table entries, and its
   response leaves once, after the second group's write response. Each
   entry keeps the old values (for the response) and the new values (for
   a follower) of its group. Pipeline: compare
   (address against the 16-entry in-flight table and the issue stage,
   registered), issue (read request, or a hit that takes the forwarded
   result), execute (forward mux and 32-bit add per lane, carry select for
   64-bit pairs), write. The table entry lives from read issue until the
   write response. A TC0 write to a line held in the table, the compare
   stage or the issue stage waits until that entry retires, and an atomic
   waits while an older plain write to its line has no write response.

``tl_axi_initiator``
   Issues AR, AW and W on ``ini_``, collects R and B, builds the responses
   (read response, write ack after a write's last fragment, atomic
   response after the atomic's own B) and passes them to
   ``tl_outq_write``. Tracks the line ranges of outstanding writes for
   ``tl_atomic``. During a link reset it finishes started bursts with
   zero-strobe beats and drops their responses.

Link side (``clk_lnk``)
~~~~~~~~~~~~~~~~~~~~~~~

``tl_packetizer``
   Pops outbound headers by class, packs up to four headers into a header
   beat followed by their data, forms flits of one peer and class, lets
   write acks ride in free header slots of any flit to the same peer, and
   pads a flit when the next message goes elsewhere. Asks ``tl_credit``
   before each flit. Fills in the epoch of request headers, frees the
   request record of each response it sends, and finishes a started message
   with poisoned beats when the fabric domain resets.

``tl_credit``
   Pools for 16 peers and three classes: flits sent and not returned, and
   the limit. Takes new limits from the ring by handshake.

``tl_rx_parse``
   Keeps parse state for each peer and class (remaining data and strobe
   beats of the current message), so flits of different peers may
   interleave. Sends responses to ``tl_rob_write`` (read and atomic
   responses) or the write-ack FIFO, after the epoch check. Writes request
   data into the inbound regions and pushes one fragment header for each
   flit's part of a message. Allocates request records and returns inbound
   credits.

``tl_rob_write``
   Writes response beats by tag into the ROB banks and pushes the tag's
   completion in the cycle of its last beat.

``tl_req_record``
   64 entries, one for each accepted peer request until its response has
   left on ``lnk_tx_``: peer, type, tag or slot, epoch. A credit for an
   inbound TC0 or TC2 flit is returned only when what one more flit can
   take is free beyond what is promised to the eight flits that peers may
   hold: four data entries, five header entries in TC0 and four in TC2,
   and the records of the requests that a flit completes, five in TC0 (four
   requests and a write continued from the peer's previous flit) and two in
   TC2. That leaves one record for the open write of each of eight peers. A
   peer that owes the second operand of a compare-and-swap gets its TC2
   credit against two data entries fewer, since its next flit brings it. After a fabric reset it answers every valid entry
   with an error response.

Ring side (``clk_ring``)
~~~~~~~~~~~~~~~~~~~~~~~~

``tl_ring_node``
   Serves ring frames for its node number, keeps the registers, starts a
   credit limit handshake after each limit write, for the peers written,
   and whenever the link domain asks for limits, for every peer. Its copy
   of the limits sent has no reset, so a ring reset alone leaves the limits
   in force. It reads the error counts
   against a baseline taken at clear or at the counting domain's reset.

Clocks and test
~~~~~~~~~~~~~~~

``tl_occ`` (one for each fast clock)
   Pulse gate (an ICG on the raw clock, test pin low) ahead of two muxes:
   the inner picks ``clk_scan`` or the gated clock by ``scan_en``, the outer
   picks that or the raw clock by ``test_mode``. In ``capture``, after
   ``test_occ_go`` rises and this controller is selected, the gate opens for
   exactly two cycles. Its state flops run on the raw clock, have an
   asynchronous reset and are not scanned.

``clk_ring`` passes a plain test mux to ``clk_scan`` under ``test_mode``.

Functional clock gates are inferred at synthesis. Every group of at least
eight flops that share a clock and a load enable gets one ICG in place of a
feedback mux on each flop, because ASAP7 has no flop with an enable. The
ICG's test pin is driven by ``scan_en``, so gated flops shift in
``shift``. The RTL instantiates ICGs only in ``tl_clock_gate`` (SRAM
clocks, test pin low) and ``tl_occ``.

Budgets
-------

Throughput
~~~~~~~~~~

The link carries one 256-bit beat per ``clk_lnk`` cycle, 1125 beats per
1000 fabric cycles. The fabric ports carry at most 1000 data beats each way
in that time, so headers and padding may cost at most one link beat in nine.

.. list-table::
   :header-rows: 1

   * - Traffic on one peer and class
     - Link beats
     - Data beats per 1000 fabric cycles
   * - 16-beat write, full strobes
     - 17 per 16 data
     - 1059
   * - four 2-beat read responses in one header beat
     - 9 per 8 data
     - 1000
   * - 16-beat write with strobe beats (one a flit)
     - 24 per 16 data (no header in a flit's third beat, so a pad there)
     - 750
   * - 16-beat writes alternating between two peers
     - 20 per 16 data (every fifth flit padded)
     - 900
   * - write ack in a TC1 flit of its own
     - 4 per ack
     - none

Four 16-beat writes to one peer and class fill exactly 17 flits, so a run
of 64 data beats is packed without padding. The figure of 1000 in each
direction therefore holds for runs of at least 64 data beats per peer and
class, with traffic in both directions at once and write acks riding in
header slots. Inbound, a pure stream of read responses reaches exactly
1000 and leaves no margin, so the workload's window carries remote writes
(1059) and no read responses. The other rows are the short cases, and the
testbench checks the alternating-peer case.

The strobed row counts link beats only. The packetizer reads a flit's
strobes from the data entries through the outbound queue's one read port
before the strobe beat, so every entry is read twice and a strobed write
takes 34 link cycles in the RTL (530 data beats per 1000 fabric cycles,
directed run ``strobed_rate``). Reaching 750 needs a read port of its own
for the strobe column (review table, LS-3).

The rate of one peer's inbound run is also bound by its TC0 credits. A
credit returns about 26 link cycles after its flit's first beat (the
testbench's link layer adds 6 to 10 of them), so a peer reaches the full
link rate only with about seven TC0 flits of credit. The inbound TC0
region holds eight flits for all peers together. With two peers holding
four credits each, the workload measures 821 out and 825 in; with one peer
holding seven or eight, both reach 998 to 1000. This is open (review table,
V-5).

Atomics
~~~~~~~

An atomic request is a header and one operand beat (two for COMPARE). A
TC2 header beat holds one request with data, so that a receiver keeps only
one open request for each peer and class, and an atomic costs two link
beats (three for COMPARE). Link-fed atomics therefore arrive at most 562 per
1000 fabric cycles, 375 for compare-and-swap. The issue rate of 1000 is
measured on the backlog that the TC2 region holds when memory stops taking
reads. Its 32 entries never fill: with one request with data to a header
beat a TC2 flit carries at most two single-operand atomics while its credit
reserves four entries, and the peers' TC2 credits then deliver about 30
atomics (``tc2_region``: 30 taken in before the first issue). The plan
allowed four atomics to a header beat (900 per 1000), which would need four
open requests of storage for each of 32 streams.

An in-flight table entry lives from the read issue to the write response,
about 2L + 8 fabric cycles for a local memory that answers in L cycles (16
with the testbench memory, L = 4, measured in the fourth proposal for the
two-peer rate). A slot freed by a write response can be taken only in the
next cycle, so with 16 entries the table issues 16 atomics in 17 cycles at
L = 4 (939 per 1000 in the bench's formula). For slower memory the rate
falls to 16 / (2L + 9) per cycle, about 147 per 1000 at L = 50.

Read release
~~~~~~~~~~~~

For a tag whose older tags have all left ``tgt_r`` when its last beat
arrives on ``lnk_rx_``, the last beat must leave ``tgt_r`` within 12 fabric
cycles of that arrival.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Fabric cycles
   * - two input registers, parse, ROB write with completion push
     - 5 link
     - 4.4
   * - completion FIFO pointer through two flops, pop
     - 3 fabric
     - 3
   * - release decision, ROB read, R output register
     - 3 fabric
     - 3
   * - total
     -
     - 10.4 to 11.4 (up to one cycle of each clock for phase)

A 16-beat read of eight tags arrives at 1.125 beats per fabric cycle and
drains at one, so only the first tag of a burst can meet the bound. The
bound is therefore per tag, for a tag with no older tag pending.

Crossings
~~~~~~~~~

Every crossing is bounded by 888.9 ps, the smaller of the two fast periods.
A Gray pointer from ``clk_lnk`` steps at most once every 888.9 ps, so with
this bound a reader in ``clk_fab`` never sees two steps in flight and never
sees the pointer move back.

Clock insertion
~~~~~~~~~~~~~~~

Each fast domain must meet 80 ps of skew and 350 ps of insertion delay in
every mode. In ``shift`` the ``clk_scan`` feed from the left edge to each
controller adds up to 70 ps, so the functional tree, controller included,
is held to about 280 ps in ``func`` and ``capture``. The ``clk_scan`` pin
sits at equal distance from both controllers, each fed by one strong buffer
on M7.

Clock trees
~~~~~~~~~~~

The builder gives every inferred clock gate a tree of its own and does not
balance it against the free registers, which put gated registers up to
110 ps late (run r11). We build each fast domain's tree twice instead. The
first tree yields the leaf drivers. Every leaf buffer behind a gate is then
replaced by a copy of that gate, so a gate drives one cluster of registers
exactly as a leaf buffer does, and the upper levels are removed. The second
tree is built over the leaf drivers alone, as equal sinks, and last-level
nets wider than 50 um are split between copies of their driver. Each SRAM
clock pin has its own buffer behind its gate. The cost is about 2,800 leaf
gates in place of 438, which adds load to the enable nets.

Reset length
~~~~~~~~~~~~

A reset must reach every domain that shares state with the one being reset
and let each of them flush its side. The slowest path is the ring: the
ring node sees a link reset through a two-flop synchronizer (up to three
``clk_ring`` cycles), starts a new limit handshake and waits for its
acknowledge through another synchronizer. A fast domain needs three of its
own cycles to see the other's reset and one more to clear its pointers.
We therefore require 64 ``clk_ring`` cycles (256 ns), which covers these
with a margin of about four.

Floorplan
---------

The outline is a 1.3 to 1 rectangle less its lower-right quarter, where the
link layer sits. Its size was taken from the synthesized cell area and
the macro area at 54% utilization over the L-shaped core, with a 2.16 um
core margin, for the RTL at its freeze: 302.40 x 231.12 um with a notch of
151.20 x 115.56 um (69,891 um2 of bounding box). ``flow/floorplan.tcl``
now fixes the outline at that size, so that later RTL and ECO changes do
not move it, and the starting utilization is reported against it. The first synthesis at ``ATOMIC_LANES`` = 4 (run r02)
gave 24,281 um2 of cells and 4,869 um2 of macros, so the core is about
54,000 um2 and the bounding box about 311 x 238 um, with a notch of
155.5 x 118.8 um. The plan's first estimate of 205 x 158 um assumed
8,000 um2 of cells.

We plan on about 133,000 cells at ``ATOMIC_LANES`` = 4 (132,981 at
synthesis). The requirements estimate about 48,000 placed cells. The
design is 2.8 times that because the header FIFOs, the per-stream parse
state, the request record and the atomic table are built of flops, not
of the register-file macros that hold the queues, the reorder buffer and
the tag table. The flat netlist gives no split by unit, so the shares below
come from a hierarchical Yosys synthesis of the RTL with the flops mapped
to ASAP7 and the logic to simple gates. It gave 114,415 cells, and each
unit's count is scaled by 132,981 / 114,415 and rounded. About 36,400 of
the cells are flops.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - ``tl_atomic``
     - 28,400
     - 21%
   * - ``tl_rx_parse``
     - 16,400
     - 12%
   * - Inbound header FIFOs (two of 32 x 80)
     - 15,900
     - 12%
   * - ``tl_axi_initiator`` with its channel buffers
     - 12,000
     - 9%
   * - Outbound header FIFOs (three of 16 x 74)
     - 10,700
     - 8%
   * - ``tl_credit``
     - 8,100
     - 6%
   * - ``tl_packetizer``
     - 8,100
     - 6%
   * - ``tl_req_record``
     - 6,400
     - 5%
   * - ``tl_inq_read`` with its two read-ahead buffers
     - 5,300
     - 4%
   * - ``tl_write_track``
     - 5,200
     - 4%
   * - ``tl_ring_node``
     - 4,900
     - 4%
   * - ``tl_axi_target``
     - 4,000
     - 3%
   * - ``tl_rob_release``
     - 2,800
     - 2%
   * - ``tl_outq_write``
     - 2,000
     - 2%
   * - The rest (epoch, error counts, tag allocator, ROB write, completion
       and ack FIFOs, synchronizers, clock controllers)
     - 2,900
     - 2%
   * - Total
     - 133,000
     -

* The notch holds no rows, and hard obstructions on every metal keep
  signal and supply wires out of it.
* ``tgt_`` pins lie on the top edge left of ``clk_fab``, ``ini_`` pins
  right of it, on M5 and M7 in turn. ``lnk_tx_`` pins line the notch's
  upper edge and ``lnk_rx_`` pins its left edge, with ``clk_lnk`` at the
  inner corner. Ring, scan and test pins, the resets, ``clk_ring`` and
  ``clk_scan`` are on the left edge.
* The link controller sits at the notch's inner corner and the fabric
  controller under ``clk_fab``, each in one fixed row of cells.
  ``clk_scan`` enters three quarters up the left edge, at equal wire length
  from both.
* The two ROB banks stand on the left side, bank 0 above bank 1, facing
  their logic to the east, so they sit under different bumps. The inbound
  queue lies just above the notch's height, between the receive logic and
  the fabric logic. The outbound queue stands above the transmit pins,
  in back-to-back pairs, and the tag table near the target logic.
* The power grid runs from M1 and M2 rails through M5 to M7 straps to
  M8 and M9 straps every 25 um, so that the chip's 50 um bumps land on
  them. Each macro gets dense M5 straps over its M4 supply bars.

Proposed changes to the frozen RTL
----------------------------------

The changes below are proposed for review before any RTL is written. Each
gives the figure or report that calls for it, the change, its cost and how
it will be verified. Cycle counts were read from the RTL and checked against
one ``workload`` run with ``+trace`` at the RTL as it stands (seed 1), which
gave the figures of the targets table (801 out, 801 in, 775 atomic issues).
We write Tl for a ``clk_lnk`` cycle (888.9 ps) and Tf for a ``clk_fab``
cycle (1000 ps), so 1 Tf is 1.125 Tl.

Inbound credit loop
~~~~~~~~~~~~~~~~~~~

The loop is counted from the cycle in which a peer's first beat of a TC0
flit is on ``lnk_rx_`` to the cycle in which the same peer can start the
flit that uses the returned credit. The table follows a flit of four data
entries of a write that continues into the next flit, with an idle fabric
side. The fragment header is pushed after beat 3 is parsed, and the credit
returns when the last of the four entries has been read on the fabric side.

.. list-table::
   :header-rows: 1
   :widths: 40 36 8 8

   * - Stage
     - Module and registers
     - Tl
     - Tf
   * - beats 0 to 3 on ``lnk_rx_``
     - link layer
     - 4
     -
   * - input register
     - ``tl_rx_parse`` ``rx_valid``, ``rx_data``
     - 1
     -
   * - parse register, beat 3 parsed, fragment staged
     - ``tl_rx_parse`` ``in_valid``, ``in_data``, ``stage0``, ``s0_count``
     - 1
     -
   * - staging pop, header register loaded
     - ``tl_rx_parse`` ``s0_rptr``, ``iq_hdr_valid[0]``, ``iq_hdr_data``
     - 1
     -
   * - header FIFO push, write pointer
     - ``u_iq_hdr0`` ``wbin``, ``wgray``
     - 1
     -
   * - phase to the next ``clk_fab`` edge
     -
     -
     - 0 to 1
   * - write pointer synchronizer, second flop
     - ``u_iq_hdr0.u_wptr_sync``
     -
     - 1
   * - entry moves into the head
     - ``u_iq_hdr0`` ``held``, ``head_first``
     -
     - 1
   * - header taken, region told of the fragment
     - ``tl_inq_read`` ``t0_valid``, ``u_tc0.avail``
     -
     - 1
   * - entries 1 to 3 read into the read-ahead slots
     - ``u_tc0`` ``in_flight``, ``slot0`` to ``slot2``, ``gray``
     -
     - 3
   * - entry 4 waits for a free slot, which comes with the first W beat
       after the fragment's AW (check stage ``t1_valid``, ``t1_armed``,
       then ``burst_count``)
     - ``tl_inq_read``, ``tl_axi_initiator``, ``u_tc0.gray``
     -
     - 2
   * - phase to the next ``clk_lnk`` edge
     -
     - 0 to 1
     -
   * - read pointer synchronizer, second flop
     - ``u_link.u_iq_rptr_sync0``
     - 1
     -
   * - entries in use
     - ``tl_rx_parse`` ``data_used0``
     - 1
     -
   * - credit check
     - ``tl_req_record`` ``ok0``
     - 1
     -
   * - credit register, ``lnk_rx_credit_valid`` high
     - ``tl_req_record`` ``credit_valid``, ``credit_peer``
     - 1
     -
   * - link layer applies the credit, peer starts its next flit
     - link layer (the testbench's takes one edge)
     - 1
     -
   * - total, phases at their longest
     -
     - 14
     - 9

Without the phases this is 13 + 8 x 1.125 = 22 Tl, and with each phase at
half a cycle on average it is about 23 Tl. A flit that opens with a header
beat has three data entries, which are all read before the AW is needed,
so its loop is 2 Tf shorter. The ``+trace`` run gives a mean of 25.9 Tl over 1,250 TC0 flits,
with most between 23 and 28 and a few as short as 18. The longer loops
wait for ``ini_`` W behind earlier fragments, because at 1000 beats per
1000 cycles the W channel is busy in every cycle. The short ones come from
the reservation of four entries for a flit that uses three, which lets a
credit go before its own entries are read.

The block returns inbound credits on its own port, ``lnk_rx_credit_``.
How the link layer carries a credit to the peer, in a header of its own
traffic or otherwise, is outside the block, and the loop above counts only
the one edge that the testbench's link layer takes.

Outbound credit loop
~~~~~~~~~~~~~~~~~~~~

An outbound flit takes its credit in ``tl_credit`` when ``tl_packetizer``
opens it (``flit_first``). Its first beat reaches ``lnk_tx_`` two cycles
later, through the issue register (``s1_valid``) and the output register
(``tx_valid``). The link layer returns the credit D cycles after that beat
(6 to 10 in ``workload``). ``tl_credit`` registers the return
(``ret_hit``) and then the count and ``pool_ok``, and the packetizer opens
the next flit in the cycle after it sees ``pool_ok``. The loop is therefore
D + 6 Tl, 12 to 16 Tl, and four credits carry 16 beats in each loop. In
the ``+trace`` run four ``lnk_tx_`` flits to one peer took 16 link cycles
in 499 of 649 cases, so the outbound pools do not hold the outbound figure.
It follows the inbound one, because the testbench starts each local run
after the peer's run.

Inbound rate with two active peers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason. The targets table gives 801 beats per 1000 cycles in each
direction against 1000 (review table, V-5). A full-strobe 16-beat write
takes 17 link beats, so 1000 data beats in 1000 Tf need 1062.5 TC0 beats in
1125 Tl, 0.944 of the link. A peer with C credits and a loop of L Tl sends
at most 4C / L beats a cycle, so it needs C >= 0.236 L. In ``workload`` the
runs of the two peers alternate and overlap only while a run is down to its
last write, so one peer's credits carry most of the window. At the reset
limits of four flits this needs L <= 16.9 Tl, and with L = 25.9 it needs
seven credits. The stages that must stay (four beats, the input and parse
registers, the FIFO push, a synchronizer and its phase each way, one head
stage, four reads at one a cycle, the credit register and the link layer's
edge) already come to about 18 Tl, so four credits cannot carry one peer
at 1000 however the rest of the loop is cut. We therefore propose both a
shorter loop and a larger TC0 share.

Loop cuts. An entry is already released when it is read on the fabric
side (``u_tc0.gray`` steps at the read), not when its W beat leaves, and we
keep both synchronizers at two flops. Each change below removes a register
stage from the loop and keeps the reader's and the port's logic starting
from registers.

.. list-table::
   :header-rows: 1
   :widths: 50 14 14

   * - Change
     - Saves
     - Cost
   * - A fragment header that finds the staging empty and needs no record
       (a write fragment that is not the first) is loaded into
       ``iq_hdr_data`` at the parse edge, past ``stage0``.
     - 1 Tl
     - about 80 muxes
   * - ``ok0`` and ``ok1`` are computed from the synchronized read pointers
       and the write pointers directly, against a threshold of free
       entries held in a register of its own, so ``data_used0`` and
       ``data_used1`` leave the loop.
     - 1 Tl
     - about 12 flops
   * - ``u_tc0`` is told of a fragment when its entry moves into the head
       of ``u_iq_hdr0``, not when ``tl_inq_read`` takes it.
     - 1 Tf
     - a few gates
   * - ``u_tc0`` gets a fourth read-ahead slot, so a fragment's four
       entries are read before its AW leaves.
     - 1 Tf
     - 289 flops, about 1,000 cells

Together they save 2 Tl + 2 Tf = 4.25 Tl. The idle loop of the table
becomes about 19 Tl, and the measured mean should fall from 25.9 to about
21.6 Tl.

TC0 share. At L = 21.6 a peer needs 0.236 x 21.6 = 5.1 credits, and six
leave room for W queueing up to L = 25.4 Tl. Two active peers at six
credits need twelve TC0 flits. We propose:

* The inbound queue is built from five ``fakeregfile_128x64`` in place of
  five ``fakeregfile_64x64``. The TC0 region becomes entries 0 to 63 and
  the TC2 region 64 to 95, and entries 96 to 127 stay unused. The macro
  area grows by 5 x 46.8 = 234 um2 (4,869 to 5,103 um2).
* A TC0 flit carries at most four header entries, a continued write
  fragment included. Our packetizer already sends that way (``quota_ok``),
  and the interface must state it for every peer. ``tl_req_record`` then
  reserves four header entries for each TC0 flit in place of five.
* A TC2 flit holds at most two atomics, because each header beat holds
  one request with data. It is therefore reserved two header entries and
  two records, and still four data entries, since two compare-and-swaps
  each take two entries with their first operand.
* The TC0 staging grows from 12 to 16 entries (four rows of four lanes),
  so 12 flits x 4 header entries = 48 = 32 FIFO entries + 16 staging
  entries.
* The request record keeps 64 entries, because 12 x 4 + 8 x 2 = 64.
* ``u_iq_hdr1`` shrinks to 16 entries, because 8 TC2 flits x 2 = 16.
* The reset value of ``CREDIT_LIMIT`` becomes 0x00_04_04_06, since a peer
  is a copy of this block and uses its own reset limits towards us, and the
  initial ``out0`` in ``tl_req_record`` becomes 12.

.. list-table::
   :header-rows: 1

   * - Item
     - Flops
     - Cells (estimate)
     - Macro area
   * - Inbound queue on 128-deep macros
     - 0
     - 0
     - +234 um2
   * - TC0 staging, 12 to 16 entries of 61 bits
     - +244
     - +700
     -
   * - ``u_iq_hdr1``, 32 to 16 entries of 80 bits
     - -1,280
     - -4,000
     -
   * - Fourth read-ahead slot in ``u_tc0``
     - +289
     - +1,000
     -
   * - Credit check in one stage, staging bypass, earlier region notice
     - +12
     - +300
     -
   * - Net
     - -735
     - -2,000
     - +234 um2

Open. With no credit stall the window would still lose its TC1 flits on
``lnk_rx_``. In the ``+trace`` run they took 372 of 4,500 link cycles
(93 header beats carrying 184 write acks, and 279 pad beats), which alone
limits the inbound figure to (4,500 - 372) x 16 / 17 / 4 = 971. The figure
of 1000 also needs the peers' write acks to ride in their TC0 header beats,
as the traffic definition of the Budgets section assumes. That is a
property of the traffic and of the testbench's link layer, not of this
change, and it is not yet resolved.

Verification. ``workload`` at the new reset limits with peers 1 and 2 must
give at least 1000 in each direction, with the acks riding and the
testbench's inbound limits set to the new reset limits. A ``+trace``
run must show the loop histogram with a mean of about 21.6 Tl. ``credits``,
``interleave``, ``random`` at seeds 1 to 60, the resets and the mutants
check must pass, and a directed run must hold ``ini_`` stalled while both
peers send flits of four reads and a continued fragment, with no protocol
error and every request answered once.

Second proposal for the two-peer rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This proposal replaces the loop cuts and the larger TC0 share of Inbound
rate with two active peers. It keeps four TC0 flits per peer, the reset
value of ``CREDIT_LIMIT`` and the 64-deep queue macros, and it separates
what the testbench's traffic must change from what the RTL must change. It
rests on one ``workload`` run with ``+trace`` at seed 1 on the RTL of
commit b0116e9 and on experiments on that RTL. In each experiment the
testbench or the RTL was changed in a working copy, controlled by
plusargs, and the changes were removed afterwards. Tl and Tf are as in
Inbound credit loop.

Budget
^^^^^^

The ``workload`` window is 4,000 Tf, or 4,500 Tl on each link port. A
fabric port carries one beat a cycle, so a figure of 1000 needs a beat on
``ini_`` W (inbound) or ``tgt_`` W (outbound) in every cycle of the window,
and a long run cannot show more than 1000. On the link, 4,000 data beats of
16-beat writes need 250 header beats. Each link port therefore has 250
cycles of the window for TC1 flits, pads and idle cycles, and TC0 must take
0.944 of the link. A peer with four TC0 credits and a credit loop of L Tl
sends at most 16 beats in L, so one peer alone needs L <= 16.9 Tl, while two
peers that send at the same time need L <= 33.9 Tl.

Measurement
^^^^^^^^^^^

The run gives 801 beats per 1000 cycles in each direction. Beats in the
window:

.. list-table::
   :header-rows: 1

   * - Port
     - TC0 data
     - TC0 header
     - TC1 header
     - TC1 pad
     - Idle
   * - ``lnk_tx_``
     - 3,204
     - 201
     - 68
     - 156
     - 870
   * - ``lnk_rx_``
     - 3,201
     - 201
     - 93
     - 279
     - 725

No TC0 flit is padded, and peers 1 and 2 each take half of the TC0 beats
on both ports. The TC0 header beats on ``lnk_tx_`` carry 97 of the block's
write acks and the TC1 flits the other 105. On ``lnk_rx_`` only 18 of the
peers' acks ride, and 184 travel in TC1 flits.

The inbound credit loop, from the first beat of a TC0 flit on ``lnk_rx_``
to the cycle in which the testbench's link layer can start the flit that
uses the returned credit, has a mean of 26.0 Tl for each peer (425 flits
each, 18 to 33 Tl). Flits with three data entries average 23.8 to 27.1 Tl
by the position of their header beat, and flits of four data entries
26.1 Tl. The block's own share, from that first beat to
``lnk_rx_credit_valid``, is 25.0 Tl.

The two peers' inbound runs of 17 flits take 139 Tl each on average. They
overlap for 1,630 of the 4,500 link cycles (36%), and for the rest of the
window one peer sends alone. The block's outbound runs never overlap,
since it serves one peer at a time, and they fill 3,614 link cycles.

What limits the figures:

* Inbound. All 725 idle cycles on ``lnk_rx_`` fall while one peer alone
  has flits left in its run and holds all four of its credits.
  At 26.0 Tl a lone peer can use 16 / 26 = 0.62 of the link. The TC1 flits
  take another 372 cycles, because a peer's run has ended by the time the
  acks for the block's writes to it fall due. TC0 is thus 848 beats short
  of 4,250. Pending TC0 credits wait 3,647 link cycles in the window, 2,812
  of them on the data check of ``tl_req_record``, 735 on its ``ok0``
  register, 92 behind TC1 credits and 8 on records.
* Outbound. Of the 870 idle cycles on ``lnk_tx_``, 779 fall while no local
  write is queued, because the testbench starts a local run to a peer only
  after that peer's run has begun and lets the peers run at most one run
  ahead of the local writes. The outbound figure therefore follows the
  inbound one. With local writes alone (experiment) it is 1000. The TC1
  flits take 224 cycles for 105 acks.

As measured, the gap is a property of the testbench's traffic in both
directions. The experiments below show that the traffic change alone does
not close it, because it exposes three limits in the RTL.

Traffic of the specification and of the testbench
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The Budgets section gives the traffic for the figure of 1000: full-strobe
16-beat writes in runs of at least 64 data beats per peer and class, in
both directions at once, with write acks riding in header slots. The
interface notes give four flits a class to each of two active peers, so
that the two share the inbound TC0 region. Two active peers must therefore
send at the same time, each at about half the link rate, and the block
must write runs of four writes to each of them in turn. The testbench
departs from this in three ways.

* A peer's run is queued only when the other peer's run is down to its
  last write, so the runs overlap for 36% of the window and one peer's
  four credits carry the rest.
* A local run to a peer waits until that peer's run has begun, and the
  peers wait for the local runs, so neither direction runs on its own.
* The peers' acks for the block's writes fall due after their run has
  ended, so 184 of them go in TC1 flits.

We propose that the testbench's writer change the ``workload`` case as
follows, for review separately from the RTL.

* Each of peers 1 and 2 keeps its next run of four full-strobe 16-beat
  writes queued behind the one that it is sending, so both send for the
  whole window.
* The local writes go in runs of four 16-beat writes to peers 1 and 2 in
  turn, limited only by ``tgt_`` flow control.
* The link layer model applies a credit returned on ``lnk_rx_credit_`` 5
  link cycles later than now, which is what a peer that is a copy of this
  block needs before its next flit (see RC-2 below). Its outbound credit
  return stays at 6 to 10 cycles (see Open risks).
* The peers wait for a flit to ride in as long as the interface allows,
  which this proposal changes from 32 to 96 link cycles.
* The case reports, per link port and peer, TC0 data, header and pad
  beats, TC1 beats and idle cycles, and the part of the window in which
  each peer has TC0 flits to send.

Limits in the RTL
^^^^^^^^^^^^^^^^^

The experiments on the RTL of b0116e9 below used the traffic just
proposed. The figures are outbound, then inbound.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Configuration
     - Figures
     - Limit found
   * - RTL as it stands, new traffic
     - 972, 735
     - Write acks leave too slowly (first item below). Inbound writes stay
       open for 599 Tl, 24.0 of them at a time, and pending TC0 credits
       wait on records in 2,943 of 3,717 link cycles.
   * - As above, peers writing and no local writes
     - 0, 529
     - Every ack leaves alone in a TC1 flit after 32 cycles.
   * - With the write-ack store, 32-cycle bound
     - 986, 984
     - 61 TC1 flits (244 beats) on ``lnk_tx_`` for acks that wait longer
       than 32 cycles for a run to their peer (second item).
   * - With the store, 96-cycle bound
     - 1000, 984
     - ``ini_`` W idles in 61 cycles, each after a one-beat fragment
       (third item).
   * - With the store, 96-cycle bound, three open bursts
     - 1000, 1000
     - Inbound holds up to 6 Tl of added credit delay (978 at 7).
   * - As above, with the fragment count
     - 1000, 1000
     - Holds up to 8 Tl (999 at 9). A fourth read-ahead slot in its place
       gained about 1 Tl.
   * - As above, with the credit check in one stage
     - 1000, 1000
     - Holds up to 10 Tl (979 at 11, 960 at 12).
   * - All changes, testbench traffic as it stands
     - 868, 870
     - The testbench's traffic (793 and 789 with the 5 Tl of RC-2).

The three limits are these.

* Write acks wait in order. ``tl_packetizer`` takes write acks from the
  head of the TC1 header FIFO. An ack for a peer that the current flit
  does not go to blocks every ack behind it, and after 32 cycles at the
  head (``ack_timer``) it leaves alone in a TC1 flit, so that acks leave at
  most one in 36 Tl when they cannot ride. Each inbound write keeps its
  request record until its ack leaves, and the TC0 credit check reserves
  four records for every TC0 and TC2 flit that the peers may send (64 in
  all), so the records left over for waiting acks run out and the credits
  stop.
* The ride bound is shorter than the run alternation. The block writes a
  run of 68 link beats to one peer and then one to the other, so between
  its last header beat to a peer (beat 51 of the run) and the first of its
  next run to that peer there are 85 link cycles. An ack that falls due in
  that gap waits more than 32 cycles and leaves in a TC1 flit of 4 beats.
  That is about one flit per peer and run, 61 flits or 244 beats in the
  experiment, which with the idle cycles between flits exceeds the 250
  cycles that the budget leaves.
* Write bursts on ``ini_`` start at most one in two cycles and at most two
  may be open. A fragment reaches ``plain_go`` in its second cycle in the
  check stage (``t1_armed``), and ``burst_count`` allows two bursts with
  their AW sent and beats left. When a one-beat fragment (the end of a
  write at the start of a flit) comes between two others, the next AW
  cannot go early enough and W idles for a cycle. ``ini_`` W has no slack
  at 1000, so each such cycle is lost.

Credit loop with a peer that is a copy of this block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The outbound loop of the block was measured with the return delay D, from a
flit's first beat on ``lnk_tx_`` to its credit on ``lnk_tx_credit_``, held
at 15 and at 26 link cycles. In most cases four flits to one peer took
exactly D + 6 Tl. A peer built from this block thus starts its next flit 6
Tl after a credit reaches it, against one edge in the testbench, and adds 5
Tl to the inbound loop as RC-2 states. With the block's own share of 25.0
Tl the loop becomes 31.0 Tl plus the link layer's carriage of the credit to
the peer and of the flit back. At the full rate the loop grows further,
because ``ini_`` W is busy in every cycle and a flit's entries wait their
turn. With all proposed changes and the 5 Tl added, the block's share is
28.6 Tl (28.6 to 28.8 by flit type), the loop 33.6 Tl, and the two peers'
eight credits just cover the 33.9 Tl that the budget allows. The link layer
may add up to 5 Tl of carriage before the inbound figure falls (3 Tl
without the one-stage credit check).

Changes
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Change
     - Gain
     - Cost
   * - Write-ack store in ``tl_packetizer``. A write ack at the head of
       the TC1 header FIFO moves into a store of eight entries (peer,
       epoch, slot, response and age) as soon as it arrives, and its record
       is freed then. Each header, pad or gap beat of a flit to a peer takes
       that peer's oldest stored ack. When an ack reaches the ride bound, a
       TC1 flit to its peer carries that peer's stored acks, one a beat.
       ``ack_timer`` goes.
     - No ack waits behind another peer's ack. Inbound from 735 to 984
       with the 32-cycle bound.
     - 170 flops, about 800 cells
   * - Ride bound of 96 link cycles in place of 32, in the interface notes
       and in the store. It covers the 85-cycle gap between a peer's runs.
     - Outbound from 986 to 1000. No TC1 flit on either port.
     - One more bit of age. A write whose peer gets no flit waits up to
       64 link cycles (57 ns) longer for its ack.
   * - Third open burst in ``tl_axi_initiator``. ``burst_count`` counts to
       three, with a third length and zero flag behind ``second_len``.
       Atomic writes still wait for no open burst.
     - ``ini_`` W busy in every cycle. Inbound from 984 to 1000.
     - 3 flops, about 20 cells
   * - Fragment count in ``tl_rx_parse`` and ``tl_req_record``. The
       parser counts the TC0 entries written by the newest flit, and while
       exactly one TC0 flit is being parsed the data check subtracts that
       count from the flit's reservation of four, because those entries
       are already in ``data_used0``.
     - Added credit delay that holds 1000 from 6 to 8 Tl
     - 3 flops, about 40 cells
   * - Credit check in one stage. ``give0`` and ``give1`` use the check
       made from the registered counts in the same cycle, in place of
       ``ok0`` and ``ok1``.
     - From 8 to 10 Tl, with the fragment count
     - -2 flops, about 50 cells, and a longer path into
       ``credit_valid``
   * - Total
     -
     - about 175 flops and 900 cells, no macro area

The first proposal's staging bypass, earlier region notice, fourth
read-ahead slot, TC0 share of twelve flits, 128-deep inbound macros,
16-entry ``u_iq_hdr1`` and new reset limit are not needed. A fourth
read-ahead slot alone was measured to hold 1000 only 1 Tl longer, and
halving the records reserved for TC2 flits changed nothing once the acks
left promptly, so neither is proposed.

Expected figures
^^^^^^^^^^^^^^^^

The experiments made the changes in simplified form. The store kept whole
ack headers, and the fragment count and the one-stage check were written
without regard to timing. With the testbench's traffic as proposed, seeds
1 to 10 gave 1000 out and 1000 in, both with the 5 Tl of RC-2 and with
5 Tl more. At seed 1 with 5 Tl, ``ini_`` W and ``tgt_`` W were busy in all
4,000 cycles, every one of the 250 write acks in each direction rode, and
each link port had 248 or 249 idle cycles and no TC1 beat. The inbound
writes stayed open for 118 Tl, at most 8 at a time.
``atomic_issues_per_kcycle`` (939) and ``read_release_max_cycles`` (10) did
not change. Every directed
case gave the same result as on the unchanged RTL, with ``strobed_rate``
and ``tc2_region`` failing as before (review table, LS-3 and LS-4), and
``random`` passed at seeds 1 to 30.

Answers to the review
^^^^^^^^^^^^^^^^^^^^^

RC-1. The 372 TC1 cycles on ``lnk_rx_`` come from the testbench's traffic.
When both peers send for the whole window, their acks ride in their next
header beat, and with the 96-cycle bound no ack of either side leaves in a
TC1 flit. On ``lnk_tx_`` the block's acks took 224 cycles at b0116e9, 244
with the new traffic, and again 244 with the store and the 32-cycle
bound, which alone keeps the outbound figure below 1000 (986). Both
ports' TC1 beats are now counted in the same trace, and the proposed
``workload`` case reports them.

RC-2. The peer's own path is 6 Tl from a returned credit to its first
beat, measured on the block itself, so the loop grows by 5 Tl. The
testbench change adds that delay. With the changes above the inbound
figure holds 1000 with 5 Tl more for the link layer's carriage, and the
integration notes should give 5 Tl as the link layer's allowance for the
credit and the flit together. RC-2 also asks for credits delayed alike in
both directions. For the outbound direction that is the open risk below.

Open risks
^^^^^^^^^^

* Outbound credits from a copy of this block. Such a peer returns a
  credit only after its own share of the loop, 25.0 Tl or more, not the 6
  to 10 cycles of the testbench. The block sends to one peer at a time,
  because its outbound TC0 region of 32 entries holds two 16-beat writes
  and a run to the other peer lies behind four of them, so four credits
  then carry 16 beats in about 32 Tl. With every change above and D = 26
  the outbound figure is 540. It is 1000 up to D = 10, 980 at 11, 922 at
  12 and 800 at 15. Reaching 1000 against such a peer would need the
  packetizer to keep flits to two peers in flight at once, with two open
  TC0 messages and a larger TC0 region, or more than four credits per
  peer. The specification must state which return delay the outbound
  figure assumes before that is designed.
* No margin. The target equals the fabric ports' peak, so one lost beat
  on ``ini_`` W or ``tgt_`` W in 4,000 cycles reads 999. A local memory
  that holds its W ready low in the window cannot reach it.
* Link layer carriage. Beyond 5 Tl the inbound figure falls steeply
  (979 at 6 Tl, 960 at 7 Tl added to RC-2's 5). Without the one-stage
  check the allowance is 3 Tl.
* Timing. The one-stage check lengthens the path from ``data_used0`` and
  the record count into ``credit_valid`` in ``clk_lnk``, where run r22
  still misses setup. If it does not close, the fragment count alone
  leaves 3 Tl.
* Store size. Eight entries cover two peers at the full rate, with at most
  eight inbound writes open at a time. With more active peers a full
  store makes acks wait in the FIFO again, which is correct but slower.
* Three bursts open. Local memory sees three AWs ahead of W, which AXI
  allows. Memory that accepts fewer holds ``ini_awready`` low and loses
  nothing.

Verification
^^^^^^^^^^^^

* ``workload`` with the proposed traffic at seeds 1 to 10 must give at
  least 1000 in each direction, and at least 1000 inbound with 5 Tl of
  carriage added to RC-2's 5 Tl. Its ``+trace`` run must show no TC1 beat
  on either port, each peer with TC0 flits to send in at least 95% of the
  window, ``ini_`` W busy in every cycle and the block's share of the
  inbound loop at about 28.6 Tl.
* ``workload`` with the present traffic must pass its checks, at 868 and
  870 or better.
* A directed run must fill the ack store (single-beat writes from eight
  peers while ``lnk_tx_`` carries flits to a ninth) and show that every ack
  leaves once, riding or in a TC1 flit no later than 96 cycles after it
  entered the store, and that each record is freed once. The same run with
  a fabric reset and with a link reset while acks are stored must answer
  every request once.
* A directed run must hold ``ini_wready`` low with three bursts open, then
  release it, and check every W beat, WLAST and the order of B.
* ``credits``, ``five_headers``, ``interleave``, ``random`` at seeds 1 to
  60, the reset runs, ``errors`` and the mutants check must pass, and
  ``five_headers`` must show no ``ERR_PROTO`` with the fragment count.
* The ``signoff`` timing check must show the one-stage credit check
  meeting setup at the slow corner.

Review. The design review (Review of the second proposal for the two-peer
rate, TP-1 to TP-11) found that this proposal would reach 1000 in its own
``workload`` but not against a peer built like this block, whose credit
return of about 25 Tl leaves the outbound figure near 540 (TP-1), nor over
a link whose carriage needs more than 5 Tl (TP-2). It also found that the
third open burst starves atomic writes (TP-3) and that the ack store's
reset, the gap beat and the fragment count's timing are not yet defined
(TP-4 to TP-6). None of it is written into the RTL. This is the second
attempt at the two-peer rate that falls short, and the third must start
from a stated link round trip and one peer model in both directions.

Third proposal for the two-peer rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This proposal starts from one link round trip and one peer model, used in
both directions, and writes the credit loop with them. With the reset
limits of four flits a class and the ``workload`` traffic, no change inside
the block reaches 1000 beats per 1000 cycles in either direction with any
margin, so no RTL change is proposed. The figures below were measured on
the RTL of 774cc75 with a variant of the testbench whose link model returns
credits after the stated loop in both directions (Testbench variant).
The project's testbench keeps its own link model. Tl and Tf are as defined at the
head of Proposed changes to the frozen RTL.

Link round trip
^^^^^^^^^^^^^^^

We count the carriage from one end's link port to the other end's, for a
credit and for a flit's first beat alike. The interface says nothing of the
link layer's stages, so two of the parts below are assumptions, and the
flight, deskew and framing of the lanes are taken as zero. The figure is
therefore a floor, and every rate found out of reach below stays out of
reach on a longer link.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Part
     - Tl
     - Basis
   * - register at the sending end's link layer
     - 1
     - assumption, since the 350 ps port budget leaves the link layer one
       register at its side of each port
   * - one beat on the lanes
     - 1
     - eight lanes of 36 Gb/s carry 256 bits in 888.9 ps (requirements,
       Clocks and modes)
   * - crossing into the receiving end's link clock, two flops and up to a
       cycle of phase
     - 3
     - each end's link clock comes from its own link layer's PLL
       (requirements, Clocks and modes)
   * - register at the receiving end's link layer
     - 1
     - assumption, as the first row
   * - flight, lane deskew, framing, error check
     - 0
     - assumption
   * - each way
     - 6
     -

A credit is taken to ride the next beat in the other direction without a
wait of its own. The round trip, a credit out and a flit back, is 12 Tl.

Peer model
^^^^^^^^^^

A peer is a copy of this block. Its two delays were measured on the RTL of
774cc75 in one ``workload`` run with ``+trace`` at seed 1, with the
testbench variant returning credits as this section states, so the peer's load is
the block's own.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Delay, between the cycles in which each event is on the port
     - Tl
     - Measured
   * - credit on ``lnk_tx_credit`` to the first beat on ``lnk_tx`` of the
       flit that it allows (``ret_hit``, ``pool_ok``, ``flit_first``,
       ``s1_valid``, ``tx_valid``)
     - 5
     - 131 of 143 credits that reopened a full TC0 pool, none shorter
   * - first beat of a TC0 flit on ``lnk_rx`` to its credit on
       ``lnk_rx_credit``
     - 26
     - mean 26.2 and 25.7 for the two peers, 17 to 49 (25.0 with the
       project's testbench)

The second delay is modelled as its mean. Its stages are those of the table
in Inbound credit loop, with the queueing for ``ini_`` W on top.

Credit loop
^^^^^^^^^^^

Outbound, from the block's first beat of a TC0 flit on ``lnk_tx`` to the
first beat of the flit that uses the returned credit:

.. list-table::
   :header-rows: 1
   :widths: 60 10 10

   * - Step
     - Tl
     - At
   * - carriage of the flit to the peer's ``lnk_rx``
     - 6
     - 6
   * - the peer's share, to its ``lnk_rx_credit``
     - 26
     - 32
   * - carriage of the credit to the block's ``lnk_tx_credit``
     - 6
     - 38
   * - ``tl_credit`` ``ret_hit``
     - 1
     - 39
   * - ``tl_credit`` count and ``pool_ok``
     - 1
     - 40
   * - ``tl_packetizer`` ``flit_first``
     - 1
     - 41
   * - ``tl_packetizer`` ``s1_valid``
     - 1
     - 42
   * - ``tl_packetizer`` ``tx_valid``, next first beat on ``lnk_tx``
     - 1
     - 43

Inbound, from a peer's first beat of a TC0 flit on ``lnk_rx``:

.. list-table::
   :header-rows: 1
   :widths: 60 10 10

   * - Step
     - Tl
     - At
   * - the block's share, to ``lnk_rx_credit``
     - 26
     - 26
   * - carriage of the credit to the peer's ``lnk_tx_credit``
     - 6
     - 32
   * - the peer's credit to first beat
     - 5
     - 37
   * - carriage of the flit, next first beat on ``lnk_rx``
     - 6
     - 43

Both loops are 43 Tl, and a pool of four credits carries 16 link beats in
each. A figure of 1000 needs 0.944 of the link for TC0 (17 link beats for
every 16 data beats), so 16 beats in a loop of L Tl reach it only when
L <= 16.9 Tl for one peer, or L <= 33.9 Tl for two peers that send at the
same time for the whole window.

The block serves one peer at a time. The ``workload`` traffic, like the
traffic for which Budgets gives the figure, is runs of four 16-beat writes
to one peer. The outbound TC0 region holds two such writes, and the
packetizer sends messages in header order. The next run's first write
enters the region only when the current run is down to its last write, and
leaves only after it. A packetizer with two open messages would overlap at most one write of each run of 68 link beats with
the next run, and the other 51 beats then need 51 x L / 16 + 17 <= 72 Tl,
or L <= 17.3 Tl. Inbound, the peers send in the same way, and the testbench
queues one peer's run as the other's ends. At 43 Tl one peer reaches
16 / 43 x 16 / 17 x 1125 = 394 beats per 1000 cycles, and two peers at once
would reach 788.

What a change inside the block can reach
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Only the two delays of the peer model belong to the block, and the peer
takes the same change. Each has a floor with registered ports.

* First beat to credit, 2 Tl. The first beat is registered, and the credit
  is decided into the credit register in the next cycle. A credit can leave
  that early only when the region has room for one more flit beyond every
  credit already given. At the reset limits the peers hold 8 TC0 flits,
  which is all 32 entries of the region, so today a credit waits for
  entries to be read on the fabric side (26 Tl). Given room, the present
  stages return it in 4 Tl (``rx_valid``, ``in_valid`` with ``flit_valid``,
  ``u_pend0`` and ``ok0``, ``credit_valid``).
* Credit to first beat, 2 Tl. The credit is registered at the port, and the
  pool compare, the choice of flit and the first beat's output register
  follow in one cycle, with the first beat read ahead. That puts four of
  today's register stages into one cycle of ``clk_lnk``.

.. list-table::
   :header-rows: 1

   * - Design
     - Credit to beat (Tl)
     - Beat to credit (Tl)
     - Loop (Tl)
     - One peer at a time (beats per 1000 cycles)
     - Measured at that loop
   * - as it stands
     - 5
     - 26
     - 43
     - 394
     - 405
   * - credit from room, present stages
     - 5
     - 4
     - 21
     - 807
     - 809
   * - and credit to beat in one register
     - 2
     - 4
     - 18
     - 941
     - 935
   * - and credit decided from the input register
     - 2
     - 2
     - 16
     - 1000 (link 1059)
     - 1000

The measured column comes from outbound-only runs of ``workload`` at seed 1
(a variant in which the block writes its runs to peers 1 and 2 and the
peers write nothing, not kept in the testbench). The block's own credit to
beat stays at 5 Tl, and the loop is set by the peer's share and the
carriage.

.. list-table::
   :header-rows: 1

   * - Carriage each way (Tl)
     - Peer's share (Tl)
     - Loop (Tl)
     - out_beats_per_kcycle
   * - 6
     - 26
     - 43
     - 405
   * - 6
     - 4
     - 21
     - 809
   * - 6
     - 2
     - 19
     - 888
   * - 5
     - 3
     - 18
     - 935
   * - 4
     - 4
     - 17
     - 985
   * - 4
     - 3
     - 16
     - 1000 (also at seeds 2 and 3)
   * - 5
     - 1
     - 16
     - 1000

So 1000 holds up to a loop of 16 Tl and is lost at 17 Tl. With 6 Tl each
way the loop is at least 12 Tl plus the two delays of the block, and only
the last row of the design table, with both delays at their floor, meets
it, with nothing to spare. Half a Tl of flight or deskew each way takes it
away. With the present credit-to-beat stages the best loop is 19 Tl and
888.

Every row below the first also needs room that the inbound queue holds
only with no entry to spare.

* An entry is counted in use in ``data_used0`` for 13.4 Tl on average at
  405 beats per 1000 cycles and 14.3 Tl at 801 (mean 4.8 and 10.2 entries,
  seed 1, read through a probe that the testbench does not keep, since it
  observes the block at its ports only). At 1000, 0.889 entries a Tl for
  about 15 Tl keep 13 to 14 entries busy beyond the 32 that the credits
  promise. In whole flits the TC0 region needs 48.
* TC2 keeps its own reset promise of 8 flits. A TC2 flit can need four data
  entries today, because a compare-and-swap that continues into the next
  flit takes both entries with its first operand. Even with a rule that an
  atomic never continues into the next flit, the region needs 16.
* The inbound queue has 64 entries. A split of 48 and 16 leaves no spare
  entry, a 48-entry region cannot use the Gray pointers of Queue regions,
  and the TC2 backlog falls from 30 atomics to 16. The header store and the
  request records would need room beyond their promise in the same way.

We therefore conclude that the two-peer figures cannot reach 1000 at the
reset limits with a peer built like this block. The only design that meets
the loop on paper does so with no margin in time or storage, on a link with
no flight time, so we keep the RTL as it is. At 43 Tl a peer served alone
needs 0.944 x 43 / 4 = 10.2 flits of TC0 credit, that is 11 credits and 44
inbound TC0 entries for each peer that sends at a time. Reaching the target
thus needs a specification change (larger limits and queues, or other
traffic), not a block change.

Testbench variant
^^^^^^^^^^^^^^^^^

In the variant, ``tl_link_model`` carries credits as the loop above states.

* A credit for a flit on ``lnk_tx`` reaches ``lnk_tx_credit`` 2 x 6 + 26 =
  38 Tl after the flit's first beat (before, 7 to 11).
* A credit on ``lnk_rx_credit`` lets the peer start a flit 2 x 6 + 5 = 17
  Tl later (before, 1). It is checked at the port, and the peer counts it
  as used until then.
* ``tl_bench_pkg`` holds the three figures (``LINK_CARRIAGE``,
  ``PEER_CREDIT_TO_FLIT``, ``PEER_FLIT_TO_CREDIT``), and ``+carriage``,
  ``+credit_to_flit`` and ``+flit_to_credit`` override them. ``workload``
  uses them, and the other runs keep their own credit delays.
* The traffic, the checks and the figure formulas are unchanged. With the
  old delays (0, 1 and 9) the run gives 801 and 801, as before.
* ``+trace`` also prints each credit on ``lnk_tx_credit``.

The change costs no flops or cells, and the RTL is not changed.

The variant is kept out of the project's testbench for now. The
``workload`` run also gives the switching activity for the power and IR
figures of the routed runs, and with each link port idle for half of the
window those figures would drop. Taking it also means new bench, coverage
and mutant runs at sign-off. The goals are therefore reported with both
figures, 801 with the project's testbench and about 406 with the stated
loop.

Measured figures
^^^^^^^^^^^^^^^^

``workload`` on the RTL of 774cc75 with the testbench variant:

.. list-table::
   :header-rows: 1

   * - Seed
     - out_beats_per_kcycle
     - in_beats_per_kcycle
     - atomic_issues_per_kcycle
   * - 1
     - 407
     - 405
     - 939
   * - 2
     - 407
     - 405
     - 939
   * - 3
     - 407
     - 405
     - 939
   * - 4
     - 407
     - 405
     - 939
   * - 5
     - 406
     - 406
     - 939
   * - 6
     - 407
     - 406
     - 939
   * - 7
     - 406
     - 406
     - 939
   * - 8
     - 407
     - 405
     - 939
   * - 9
     - 408
     - 406
     - 939
   * - 10
     - 405
     - 405
     - 939
   * - min, mean
     - 405, 406.7
     - 405, 405.4
     - 939, 939

Every run ends in BENCH PASS. In the seed 1 trace each link port is idle in
more than half of the window (2,566 cycles on ``lnk_tx``, 2,673 on
``lnk_rx``), and no TC0 flit is padded. The carriage sweep at seed 1 below
follows 16 beats a loop for one peer at a time, 16,941 / L, within 4%. The
measured figures lie a little above it because a flit that opens with a
header beat has three data entries and a shorter share.

.. list-table::
   :header-rows: 1

   * - Carriage each way (Tl)
     - Loop L (Tl)
     - 16,941 / L
     - out, in
   * - 0
     - 31
     - 547
     - 558, 559
   * - 2
     - 35
     - 484
     - 484, 485
   * - 4
     - 39
     - 434
     - 441, 443
   * - 6
     - 43
     - 394
     - 407, 405
   * - 8
     - 47
     - 360
     - 371, 369
   * - 10
     - 51
     - 332
     - 343, 345

Atomics
^^^^^^^

``atomic_issues_per_kcycle`` stays at 939 and ``tc2_region`` at 936 on 30
atomics, since neither depends on the link delays. Both formulas divide the
intervals between N issues by their span plus one cycle, so one issue in
every cycle reads 968 for the 32 issues of ``workload`` and 983 for the 60
of ``tc2_region``. No RTL can show 1000 by them (RC-13). Below that cap
the runs lose one cycle in 32 issues and three in 60. In the seed 1 issue
times (read through a probe that the testbench does not keep) issues run
one a cycle, and the 17th, the 33rd and so on wait one cycle. That fits an
in-flight table of 16 entries whose entries live 17 cycles, but we have not
traced it in the RTL.

What it does not meet
^^^^^^^^^^^^^^^^^^^^^

* ``out_beats_per_kcycle`` and ``in_beats_per_kcycle``, 405 to 408 with the
  stated loop (801 with the project's testbench). By the arithmetic above a
  block change reaches 1000 at the reset limits only with every stage at
  its floor and no margin.
* ``atomic_issues_per_kcycle`` (939) and ``tc2_region`` (936), capped at
  968 and 983 by their formulas.
* ``strobed_rate`` (530 against 750) is unchanged.

Assumptions and open points:

* The carriage is a floor. It leaves out flight, deskew, framing and any
  wait of a credit for a beat to ride in.
* The peer's share is its mean, not its spread (17 to 49 Tl), and is the
  block's own share at the same load. A peer with more senders of its own
  would return credits later.
* The traffic is the testbench's, with one peer's run queued as the other's
  ends. Budgets' traffic (runs of at least 64 beats) allows the same. If
  both peers wrote to the block for the whole window, inbound would need a
  loop of only 33.9 Tl, which the credit from room (21 Tl) meets, though
  with the inbound queue split as above and the outbound figure unchanged.
* The 15 Tl for which an entry is counted in use at 1000 is extrapolated
  from runs at 405 and 801. The stage counts of the rows below the first
  in the design table are read from the RTL. Their loops were measured
  with the block as it stands and a shorter carriage or peer share, not
  with those designs built.
* The credit delays that Budgets and Outbound credit loop give for the
  testbench (6 to 10 cycles out, one edge in) are those of the project's
  testbench.

Its review (Review of the third proposal for the two-peer rate, TR-1 to
TR-10) confirms the arithmetic for peers that send one at a time, but the
conclusion is not shown for two peers sending at once. There the present
RTL gives 972 out and 736 in, held by the ack and record limits of the
second proposal, and the 12-flit TC0 split or the credit from room may meet
the loop within the required macros. The atomic shortfall also includes an
RTL stall at the 17th issue. The conclusion above therefore stands only for
one peer at a time, and the next step is to decide in the specification
whether the peers' runs overlap.

Fourth proposal for the two-peer rate: peers sending at once
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This proposal takes the traffic that the third left open. Peers 1 and 2
both write to the block for the whole window while the block writes runs of
four 16-beat writes to each of them in turn, at the reset limits of four
flits a class for each peer. We measured it with the project's testbench
and link model, traced what holds each direction, and made three RTL
changes. Inbound now reaches 1000. Outbound reaches 982 to 983 and is held
by the 32-cycle bound on a write ack's wait for a flit to its peer. The
lost atomic issue of TR-7 is traced and removed as well. Tl and Tf are as
in Proposed changes to the frozen RTL.

None of these changes is in the frozen RTL. The repository carries them as
a patch over the RTL and testbench of 657c283 (``proposals/fourth_rate.patch``,
the RTL of a8b7455 with the bench of 7e1f99e), and ``make proposal-sim
TEST=overlap`` applies it to a copy of the tree and runs one test there
(``PROPOSAL_ARGS`` passes plusargs). The commits named below are those of
the branch that the patch was cut from.

Traffic and measurement
^^^^^^^^^^^^^^^^^^^^^^^

The ``overlap`` test runs the ``workload`` window with this traffic:

* Each of peers 1 and 2 keeps its next run of four full-strobe 16-beat
  writes queued behind the one that it is sending.
* The block's runs of four 16-beat writes go to peers 1 and 2 in turn, as
  fast as ``tgt_`` takes them.
* The link model is set as in ``workload``. Outbound credits come back
  after 6 to 10 Tl, an inbound credit can be used at the next edge, and
  the peers' acks ride with a bound of 32 cycles.
* The atomic backlog case of ``workload`` follows the window.

It reports ``overlap_out_beats_per_kcycle`` and
``overlap_in_beats_per_kcycle`` with the formulas of ``workload``, which
is itself unchanged. With ``+link_loop`` the credit delays of both
directions follow the stated loop of the third proposal (6 Tl of carriage
each way, peer delays of 5 and 26 Tl), and ``+carriage``,
``+credit_to_flit`` and ``+flit_to_credit`` override its parts.

The counts behind the figures below come from ``tb/tl_probe.sv`` of the
patch, which ``make proposal-sim`` binds into the bench. It reads
signals inside the block, so it stays out of the bench's file list, which
the gate-level runs share. ``+probe_dump`` and ``+probe_atomic`` add
cycle-by-cycle traces of the credit check and of the atomic table.

What holds the present RTL
^^^^^^^^^^^^^^^^^^^^^^^^^^

On the RTL of 657c283 ``overlap`` gives 972 out and 737 in at seed 1, and
972 and 735 to 737 at seeds 1 to 10. Beats in the window of 4,499 link
cycles at seed 1:

.. list-table::
   :header-rows: 1

   * - Port
     - TC0 data
     - TC0 header
     - TC1
     - Idle
   * - ``lnk_tx_``
     - 3,890
     - 243
     - 244
     - 122
   * - ``lnk_rx_``
     - 2,949
     - 184
     - 216
     - 1,150

Inbound is held by the request records, and the records by the order in
which write acks leave.

* Every TC0 credit that waited did so on the record term of the credit
  check in ``tl_req_record``, in 3,710 of 4,499 cycles, and none on the
  data, header or staging terms. The peers held 0.75 TC0 credits on
  average, and a flit's first beat took 44.6 Tl to its credit (43 to 53).
* The record term reserves four records for each TC0 or TC2 flit that the
  peers may still send or that is being parsed. The peers' eight TC2
  credits are unused in this traffic and stand for 32 records, so a TC0
  credit goes only while 4 (n + 1) <= 32 - u, for n TC0 flits out or in
  parse and u records in use. Records in use averaged 23.3 (at most 25),
  which allows n = 1.
* A write keeps its record until its ack leaves on ``lnk_tx_``, and acks
  leave the TC1 header FIFO in order. The ack at the head rides only in a
  beat to its own peer. Otherwise it leaves alone in a TC1 flit after 32
  cycles at the head, and every ack behind it waits. An ack was at the head
  in every cycle of the window, and the FIFO was full in 3,817 of 4,000
  fabric cycles.
* 183 acks left in the window, 122 riding and 61 alone in TC1 flits.
  Inbound writes complete no faster than their acks leave, and 183 writes
  of 16 beats are 2,928 data beats against the 2,949 measured.

Halving the TC2 reservation to two records a flit, which suffices because
a TC2 header beat holds one atomic, shows that the records only pass the
limit on. The record term then holds no credit, but inbound falls to 728.
The TC1 header FIFO is still full in 3,817 cycles, ``ini_`` W carries only
2,914 beats, and the data term now holds the credits with 22.7 entries in
use. We did not keep that change.

Outbound loses 244 beats to the 61 TC1 flits and 122 cycles to idling,
against the 250 beats that the window leaves beside 4,000 data beats and
their 250 header beats.

Changes
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Change
     - Gain in ``overlap``
     - Cost
   * - Write-ack store in ``tl_packetizer``. A write ack moves from the
       head of the TC1 header FIFO into a store of eight entries (peer,
       record, header fields and age) as soon as it arrives. Every header,
       pad or gap beat to a peer, in any class, carries that peer's oldest
       stored ack in its first free slot. When the oldest ack has waited 32
       Tl, a TC1 flit opens for its peer and its pad beats carry that
       peer's stored acks, one a beat. The record is freed when the ack
       leaves, as before, and the store empties with the FIFO on a link or
       fabric reset, so a fabric reset answers the stored acks through
       their records. ``ack_timer`` goes.
     - Inbound from 737 to 1000 at seed 1 (985 to 1000 at seeds 1 to 10),
       outbound from 972 to 981
     - 201 flops and 403 cells (7,684 to 8,087)
   * - Third open burst in ``tl_axi_initiator``. ``burst_count`` counts
       to three, with a third length and zero flag behind ``second_len``.
       An atomic write still waits for no open burst, and at most one
       plain AW leaves while it waits (``prefer_atom_write``), so it goes
       within 16 W beats.
     - Inbound 999 to 1000 at seeds 1 to 10
     - 3 flops, and 128 cells fewer (12,375 to 12,247)
   * - Same-cycle reclaim in ``tl_atomic`` (The lost atomic issue, below).
     - ``atomic_issues_per_kcycle`` from 939 to 968
     - No flops and 37 cells (28,633 to 28,670), and a longer path into
       ``atom_ar_valid``

The costs come from a generic Yosys synthesis (``synth -flatten``) of
each unit alone, before and after, with ``ATOMIC_LANES`` = 4. They are not
ASAP7 cells.

With the store, records in use fall to a mean of 4.6 (at most 6) and the
record term no longer holds a credit, so neither more records nor a smaller
TC2 reservation is needed. The store held at most three acks at seeds 1 to
3.

The third burst answers what was left after the store. At seeds 2 to 6
inbound was short by up to 15, and every cycle without a W beat into the
initiator's W buffer had no burst open and a fragment waiting for its AW
(59 cycles at seed 2, 47 at seed 4). A run of four writes fills 17 flits
and contains two one-beat fragments, the end of the first write and the
start of the third. With two bursts open, the AW of the fragment after a
one-beat fragment could leave only once the burst before it had ended, and
W then idled for a cycle. With three, those cycles fall to one at seed 3
and none at the other seeds.

After the changes
^^^^^^^^^^^^^^^^^

Beats in the window at seed 1 on the RTL of a8b7455 (982 out, 1000 in):

.. list-table::
   :header-rows: 1

   * - Port
     - TC0 data
     - TC0 header
     - TC1
     - Idle
   * - ``lnk_tx_``
     - 3,929
     - 245
     - 264
     - 61
   * - ``lnk_rx_``
     - 4,000
     - 249
     - 60
     - 190

Inbound carries a beat on ``ini_`` W in all 4,000 cycles. TC0 credits now
wait only on the data term, that is for entries to be read on the fabric
side. A flit's first beat takes 31.3 Tl to its credit, so the loop with the
link model's edge is 32.3 Tl against the 33.9 Tl in which eight credits
carry 1000. As TP-9 notes, at 1000 this share is mostly queueing for W.

Outbound is held by the TC1 flits of the store.

* Within its run the block sends a header beat to the peer every 17 cycles.
  Between runs each peer then sees no header beat for 91 to 99 cycles while
  the other peer's run and the TC1 flits go out (60 such gaps in the window).
  An ack that enters the store in the first 59 cycles or more of such a gap
  cannot ride within 32 cycles. Those stretches make up 40% of the window for
  each peer.
* 119 of the 251 acks left in TC1 flits, in 66 flits and 264 beats, so
  about one flit per peer and gap. Every ack left the store within 37 Tl
  of entering it (32 Tl and the rest of the flit in progress).
* The 264 TC1 beats alone exceed the 250 that the window leaves. Without
  any other loss the figure would be (4,500 - 264) x 16 / 17 / 4 = 997.
* The other 61 cycles are idle, 60 of them one at each change of peer in
  TC0. In that RTL the packetizer popped the first header of the new peer's
  run only once that flit was open and sent the header beat a cycle later,
  which cost about 14 per 1000. The packetizer now takes those headers in
  the last beats of the flit before.

What would lift the outbound figure
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The TC1 flits follow from the run gap and the 32-cycle bound of the
interface (Beats). We measured two other bounds on the RTL of 5566fcc,
before the third burst, with the bound changed in a working copy.

.. list-table::
   :header-rows: 1

   * - Ride bound (Tl)
     - Seeds
     - out_beats_per_kcycle
     - in_beats_per_kcycle
     - TC1 flits on ``lnk_tx_`` at seed 1
   * - 32 (interface)
     - 1 to 10
     - 980 to 986
     - 985 to 1000
     - 67
   * - 64
     - 1
     - 995
     - 995
     - 51
   * - 96
     - 1 to 10
     - 1000
     - 985 to 1000
     - 0

A bound at least as long as the run gap gives 1000 with no TC1 flit, which
is the second proposal's result. Such a bound is a change to the interface,
and TP-7 and TP-8 still apply to it. Runs of eight writes leave a gap of
about 150 cycles, and the bound must be stated at the ports.

Within the present interface the only lever is the gap itself. The
packetizer sends TC0 messages in the order of the header FIFO, and the
outbound TC0 region holds 32 entries, two 16-beat writes. With runs of
four writes to one peer, at most the last write of one run and the first
of the next are in the region together, since a header is queued only
once all its data is written. A packetizer that kept two TC0 messages open
and sent those two writes flit by flit would shorten each peer's gap by
about one write, to some 70 cycles. At one ack per peer every 36 Tl, that
still leaves about 45 TC1 flits (180 beats) in the window. They would fit
in its 250 only if the packetizer also lost no cycle at a change of peer.
It loses one only when a flit's last beat for its peer is a header beat,
and flit-by-flit sending changes peer at every flit. That design also needs the region's entries released out of
order. It is an estimate and was not built, so we cannot say that no
change within the interface reaches 1000 outbound. None reaches it while
the packetizer keeps header order.

The stated link loop
^^^^^^^^^^^^^^^^^^^^

At seed 1 with ``+link_loop`` (43 Tl in each direction), ``overlap`` gives
404 out and 734 in before the changes and 395 out and 793 in after them.
Outbound is the third proposal's one peer at a time on four credits
(394 by its arithmetic). Inbound is held by the same data term. The
share is 24.7 Tl, so the loop is 41.7 Tl against 33.9 Tl. A sweep of the
carriage on the RTL of a8b7455 shows the figure that each loop allows:

.. list-table::
   :header-rows: 1

   * - Carriage each way (Tl)
     - Loop (Tl)
     - out_beats_per_kcycle
     - in_beats_per_kcycle
   * - 0
     - 32.7
     - 555
     - 999
   * - 2
     - 34.3
     - 485
     - 964
   * - 4
     - 37.8
     - 436
     - 871
   * - 6
     - 41.7
     - 395
     - 793

Inbound on the stated loop therefore needs a share of at most about 16 Tl,
which only a credit from room gives. TR-4 finds that a 4 Tl share at 1000
needs 49 to 50 TC0 entries, and the TC0 region has 32. Within the five
64-deep macros that means the 12-flit split of TP-2 with 16 TC2 entries,
while eight TC2 flits at the reset limits still reserve four entries each
today. So the credit from room waits for a decision in the interface on the
TC2 reservation, for example that an atomic never continues into the next
flit. We did not build it.

The lost atomic issue
^^^^^^^^^^^^^^^^^^^^^

In the backlog case of ``workload`` the unit issues one atomic group a
cycle from the moment that memory starts taking reads. ``+probe_atomic``
shows the stall at the 17th issue. Cycles count from that moment, and
entries 0 and 1 were issued into the initiator's AR buffer before it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``alloc_ptr``
     - ``reclaim_ptr``
     - ``table_full``
     - Write response (entry)
     - ``rc_free``
     - ``i_issue``
   * - 13
     - 15
     - 0
     - 0
     -
     - 0
     - 1
   * - 14
     - 16
     - 0
     - 1
     - 0
     - 1
     - 0
   * - 15
     - 16
     - 1
     - 0
     - 1
     - 1
     - 1

An entry lives 16 Tf from its issue to its write response with the
testbench memory. It takes 6 until it executes, 2 until the write stage
hands the write to the initiator, and 8 until the write response, and
memory's own share is 4 each way. The Atomics budget had counted 2L + 4,
that is 12. The issue into a slot tests ``table_full``, which compares
``alloc_ptr`` with the registered ``reclaim_ptr``. Entry 0's write response
arrives, and ``rc_free`` frees it, in the cycle in which the 17th issue
needs its slot, and ``reclaim_ptr`` moves only at the end of that cycle. So
the 17th issue goes a cycle late, and so does every 16th after it. That is
16 issues in 17 cycles, which the bench's formula reads as 939. The trace
shows 16 Tf from ``i_issue`` to ``rc_free`` for every entry issued once
memory takes reads, not the 13 to 14 of TR-7.

The fix lets ``table_full`` pass when the oldest entry is freed in the same
cycle. A write response then no longer raises the response code of an
entry allocated into its slot in that cycle. We checked the other state of
a reused slot by reading. The issue sets ``in_flight``, ``tail`` and
``pred_wait`` after the write response clears them, and an atomic whose
predecessor is the freed entry takes that slot as it did before, a cycle
earlier.

The unit now issues 32 groups in 32 cycles. The bench's formula, 31
intervals over the span plus one cycle, reads 968 for ``workload`` and 983
for ``tc2_region``, its cap in each (RC-13), and the same issue times read
1000 when all N issues are counted over that span. ``tc2_region`` still
fails, since its formula cannot read above 983 for its 60 issues.

Measured figures
^^^^^^^^^^^^^^^^

Bench and RTL of the named commit, with the project's link model unless
``+link_loop`` is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Seeds
     - out_beats_per_kcycle
     - in_beats_per_kcycle
     - atomic_issues_per_kcycle
   * - ``workload``
     - a7210a9 (RTL of 657c283)
     - 1
     - 801
     - 801
     - 939
   * - ``overlap``
     - a7210a9 (RTL of 657c283)
     - 1 to 10
     - 972
     - 735 to 737
     - 939
   * - ``overlap``, TC2 reservation halved (not kept)
     - a7210a9, working copy
     - 1
     - 972
     - 728
     - 939
   * - ``overlap``
     - 5566fcc
     - 1
     - 981
     - 1000
     - 939
   * - ``overlap``
     - 08ecb83
     - 1 to 10
     - 980 to 986
     - 985 to 1000
     - 968
   * - ``overlap``
     - a8b7455
     - 1 to 10
     - 982 to 983
     - 999 to 1000
     - 968
   * - ``workload``
     - a8b7455
     - 1
     - 803
     - 801
     - 968
   * - ``overlap +link_loop``
     - a7210a9 (RTL of 657c283)
     - 1, 2
     - 404
     - 734, 739
     - 939
   * - ``overlap +link_loop``
     - a8b7455
     - 1, 2
     - 395, 396
     - 793, 794
     - 968
   * - ``workload +link_loop``
     - a8b7455
     - 1
     - 404
     - 407
     - 968

``tc2_region`` gives 936 at a7210a9 and 983 at a8b7455, and
``strobed_rate`` 530 at both. At a8b7455 the bench's CI list passes, built
both by ``make sim`` and with the C++ compiled unoptimized, as do
``five_headers``, ``reset_open`` and ``overlap``. So do ``random`` at seeds
1 to 40, ``reset_all`` at seeds 1 to 6 and the other directed runs of the
list at seeds 2 to 4.

The ``ack_store`` run fills the store. Peers 1 to 8 send single-beat
writes, one TC0 flit of credit each, while the block writes only to peer 9,
so their acks find no flit to ride. The store then holds eight acks for
731 link cycles and the TC1 FIFO backs up behind it. The same peer writes
are then cut by a fabric or a link reset at 16 offsets, with acks waiting
in the store. The run drains and passes its checks, on the RTL of
657c283 as on these changes. With eight peers' acks due together an ack
waited up to 48 Tl in the store, since the TC1 flits for the peers leave
one after another. The CI list passes with the bench of 6e0c483 as well.

What stays open
^^^^^^^^^^^^^^^

* Outbound stays at 982 to 983 under the 32-cycle ride bound. A bound of
  about the run gap gives 1000 (measured at 96). A packetizer that
  interleaves the two writes of its TC0 region and loses no cycle at a
  change of peer might (estimate only). A change of peer now costs an idle
  cycle only after a header beat in a flit's last position.
* The ``workload`` figures stay at 803 and 801, since in that traffic one
  peer's run mostly follows the other's (Second proposal for the two-peer
  rate, Measurement).
* On the stated link loop inbound is 793, and credit from room waits for
  the interface's TC2 rule.
* Timing is not checked. The store adds a pick of a peer's oldest ack among
  eight into ``ride``, ``free_idx`` and the header beat, and the reclaim
  fix a path from the initiator's B buffer through ``rc_free`` into the AR
  grant and the table's write enables, in one fabric cycle. The units were
  synthesized only to generic gates, with no timing.
* ``ack_store`` moves its resets in steps of 6 Tl, not over every cycle
  in which an ack enters or leaves the store, and no run holds
  ``ini_wready`` low with three bursts open. ``ack_store`` is not in the
  bench's CI list.
* With ``+store_local_reset`` the block's writes to peer 9 also run into
  the resets of ``ack_store``, and the run fails on 657c283 as well as on
  these changes. A write whose header leaves ``lnk_tx_`` in the cycles
  between ``rst_fab_n`` falling and the link side seeing it is finished
  with poisoned beats, which the link model rejects for a message started
  after the reset (31 beats), and the reference model later reports a
  write with AWID 3 to peer 9 overtaking an earlier one (twice). The
  interface does not say whether such a message may start. We have not
  traced either further.
* The store lets acks ride in TC1 header and pad beats and, as the old
  ride did, in the gap beat that keeps a strobed write's header out of a
  flit's third beat (TP-5). The bench's link model accepts them, while the
  interface's Beats paragraph describes riding only in TC0 and TC2 flits.
* The ride bound is counted from an ack's entry into the store, and an ack
  reaches ``lnk_tx_`` up to two cycles after it leaves the store, so the
  port-level bound of TP-8 is not stated. With many peers due at once an
  ack waits beyond 32 Tl (48 in ``ack_store``).
* The ``signoff`` run, coverage, mutants and the gate-level bench were not
  run on these changes.

Its review (Review of the fourth proposal for the two-peer rate, FR-1 to
FR-11) found the derivations right and reproduced every figure. It also
found three faults in the changes:

* The same-cycle reclaim breaks atomicity when the atomic in the compare
  stage matches the line of the entry being freed (FR-1). The patch does
  not carry the review's case for it (``rv_reuse``) or its fix.
* A due ack has no priority over TC1 responses, so its wait has no bound
  while another peer reads at the full rate (FR-3, 315 cycles).
* The outbound figure rests on counting the 32-cycle bound from the ack's
  entry into the store. Held at ``lnk_tx_``, it gives 935 to 953 (FR-2).

We count this as the third well-founded attempt at the two-peer rate.
Inbound reaches 1000 in ``overlap`` with the project's link model (999 at
one seed of ten), and outbound misses at 983, held by the interface's ride
bound. The atomic figure of 968 is not yet a valid attempt while FR-1
stands. The ``workload`` figures that the sign-off reads stay at 801, 801
and 939, since none of this is written into the frozen RTL.

Atomic writes and the W buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason. ``atomic_issues_per_kcycle`` is 775 against 1000. The initiator's
W buffer ``u_w`` in ``tl_axi_initiator`` is a ``tl_skid_buffer`` of two
entries whose ready (``ready_q``) is registered and falls when
``count_next`` is 2. An atomic write pushes its AW and its W beat in one
cycle (``atom_go``, which needs ``aw_room`` and ``w_room``). When memory
takes W one cycle after AW, as the testbench memory does after any cycle
without an AW, the W buffer holds one beat more than the AW buffer. Its
count reaches 2, ``w_room`` is low in the next cycle, ``atom_can`` is
false, and the write stage of ``tl_atomic`` holds (``wq_valid`` without
``wq_accept``). That gap leaves the next W late again, so the writes settle
at two in every three cycles. The 16 table entries then fill, and issues
follow the writes. Sixteen issues at one a cycle and sixteen at two in
three cycles span 40 cycles, and the testbench's formula (31 intervals
over the span plus one cycle) gives 31 x 1000 / 40 = 775, the figure
measured.

Change. ``u_w`` becomes a four-entry buffer with its head in a register and
the same registered ready, which falls only when ``count_next`` is 4. With
memory taking W up to two cycles after AW at one write a cycle, the buffer
holds at most three beats, so ``w_room`` stays high. The AW buffer keeps
two entries. The same buffer also keeps plain fragments' W beats moving
when memory delays W.

Cost. Two more entries of 289 bits, 578 flops and a four-way head select,
about 1,200 cells. The table entry lives longer by the W delay, so the
rate of 16 / (2L + 4) in the Atomics budget becomes 16 / (2L + 4 + w) for a
W delay of w cycles, which stays at the full rate for L = 4 and w <= 2.

Verification. The atomic backlog case in ``workload``, with the testbench
memory as it is and with W held one and two cycles after its AW. Note that
the figure as the testbench computes it, 31 intervals over the span of 32
issues plus one cycle, reads at most 968 for 32 issues in 32 cycles. The
count must use all 32 issues over that span before it can show 1000.

Registers that carry one value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason. The ``signoff`` rtl check fails on the final netlist (targets
table), because flat synthesis merges equal registers bit by bit and keeps
one name, and the check finds no partner for the other. We found the pairs
below by reading the RTL, and a flat Yosys run with ``opt_merge`` confirmed
the three whole-register pairs (``s1_cls`` with ``fill_cls``, the two
``peer_rst_d`` and the two ready registers).

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Module and instances
     - Registers
     - Proposal
   * - ``tl_async_fifo`` (``u_oq_hdr0`` to ``u_oq_hdr2``, ``u_iq_hdr0``,
       ``u_iq_hdr1``, ``u_cpl_fifo``, ``u_ack_fifo``)
     - ``wbin[ADDR_W]`` equals ``wgray[ADDR_W]``, and ``rbin[ADDR_W]``
       equals ``rgray[ADDR_W]``
     - keep the Gray bit, which crosses, and take the binary top bit from
       it
   * - ``tl_inq_prefetch`` (``u_tc0``, ``u_tc2``)
     - ``gray[5]`` equals ``rptr[5]`` (``u_tc0``) or ``free_ptr[5]``
       (``u_tc2``)
     - keep ``gray[5]``
   * - ``tl_packetizer``
     - ``s1_cls`` and ``fill_cls``, both loaded with ``flit_tc`` in every
       cycle
     - keep ``s1_cls``
   * - ``tl_req_record`` and ``tl_epoch`` in ``u_link``
     - ``u_record.peer_rst_d`` and ``u_epoch.peer_rst_d``, both set by
       ``rst`` and loaded with ``peer_rst``
     - one register in ``tl_link_side``, passed to both
   * - ``tl_write_track`` and ``tl_rob_release`` in ``u_fabric``
     - ``ack_ready_q`` and ``cpl_ready_q``, both cleared by
       ``rst | peer_rst`` and set in every other cycle
     - one register in ``tl_fabric_side``, passed to both
   * - ``tl_rx_parse``, then ``u_iq_hdr0`` storage and heads
     - TC0 entry bits 66:63 and 47:39 are always zero, and bit 61 is the
       inverse of bit 62
     - not stored, tied or inverted at ``tl_inq_read``
   * - ``tl_rx_parse``, then ``u_iq_hdr1`` storage and heads
     - TC2 entry bits 63:61 are always 3
     - not stored
   * - ``tl_axi_initiator`` ``o_entry``, then ``tl_outq_write`` ``pend1``
       and ``out1``, ``u_oq_hdr1`` storage and heads
     - bits 51:49 and 45:0 of every response entry are zero
     - not stored, tied at ``tl_packetizer``

The constant columns come to about 1,600 stored bits (14 x 34 in
``u_iq_hdr0``, 3 x 34 in ``u_iq_hdr1`` and 49 x 21 on the response path),
and the pairs to 20 flops. Verification is the ``signoff`` rtl check on the
synthesized netlist, the testbench runs and the mutants check.

Later review, cases 1 and 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Case 1, five header entries for a TC0 flit whose credit reserves four,
is already handled, and no RTL change is needed for it. ``tl_rx_parse``
counts only request headers against the four (``reqs_run``), so a flit can
owe a continued fragment and four requests. ``tl_req_record`` reserves
five header entries for every TC0 flit (``claim_hdr0``) against the 32
FIFO entries and the 12 staging entries (``hdr_free0``), and it returns a
TC0 credit only when the staging holds at most one entry. Eight flits need
40 of the 44. The case counts only the FIFO and its head and leaves out
the staging. The unit note for ``tl_req_record`` above says four header
entries and should say five for TC0. Its suggested fix, counting the
continued fragment against the four, is part of the TC0 share proposal.
The directed run with ``ini_`` stalled, given there, covers this case.

Case 2, a fabric reset during a peer write, is wrong for the RTL as it
stands.

* While ``peer_rst`` is high every TC0 and TC2 stream is marked discarded
  (``q_disc``, ``disc_entry``). A discarded stream writes no data
  (``q_keep``) and pushes a fragment header only for a message's first
  fragment (``frag_push``), so a tail that arrives after the reset writes
  no memory, queues no header and uses no record index.
* Fragments staged before the reset pop during it and are dropped
  (``h0_drop``), and the reset lasts far longer than the 12 staging entries
  take to drain.
* ``tl_req_record`` answers every valid entry once, at the rising edge of
  ``peer_rst``. The tail's flits return their credits through the normal
  parse path, since they use no entries.
* A compare-and-swap pushes its header only with its last operand, with
  the discard flag in the staged entry, so it is answered once, after the
  last beat.
* ``tl_packetizer`` frees a response's record when it pops the header
  (``free_valid``), before the data beats, so a response cut by the reset
  is finished poisoned and is not answered again. The load that meets a
  free in the same cycle is refused (``answer_live``).

What does happen is that a write accepted before the reset is answered
with SLVERR before its tail arrives. The interface allows this, and the
peer can reuse the slot only for a later message, whose header follows
the tail in the same stream. We propose a directed run to record this. A
16-beat write goes over five flits with ``ini_awready`` held low and
``rst_fab_n`` pulsed between the fourth and fifth flit, and the run checks
that exactly one
SLVERR ack leaves, no W beat of the tail reaches ``ini_``, memory is
unchanged, the record count returns to zero and every credit comes back.
The same run is made with a compare-and-swap split over two flits and with
a read response cut on ``lnk_tx_``. These runs have not been made.
