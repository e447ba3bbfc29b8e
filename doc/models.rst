Seamark-TL protocol models
==========================

We check two Murphi models with rumur before the RTL of the tag, credit and
release protocol and of ``tl_atomic`` is written. ``make model`` generates,
compiles (``gcc -O2 -mcx16``) and runs both in ``build/model`` and fails when
either finds an error. It runs outside CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time (4 threads)
   * - ``model/tl_messages.m``
     - 2 peers, 2 tags, 2 write-ack slots, 1 request record, TC0 pools of
       1 flit, 2-bit epoch
     - 5,431,360
     - 172 s, of which about 110 s is the liveness proof
   * - ``model/tl_atomic.m``
     - 3 fetch-adds of 1, 1 plain write, 2 lines, 2 table entries
     - 18,789
     - under 1 s

Message model
-------------

The model holds this port's fabric and link sides and two remote peers. The
fabric issues reads and writes at any time a tag or slot is free, and
releases them at the tail in circular order. The link side sends requests
under TC0 credit, stamps the epoch and counts requests and responses for
each epoch. A peer serves our requests in the order they reach it, so
responses from the two peers return out of order. Peer 0 also sends its own
reads and writes to this port, which take a request record, pass the
inbound queue and local memory, and are answered in TC1 flits or as write
acks riding in our TC0 flits. Fabric reset and link reset may happen in any
state.

It checks:

* every read and write completes exactly once, with the data of its own
  request or with SLVERR, and no message arrives that its receiver does not
  expect;
* reads and writes are released in request order;
* every pool equals the flits that hold its credit, so no credit goes
  negative or is lost, and a request record is always free for a credited
  flit;
* each epoch count equals the requests and responses of that epoch in
  flight;
* from every state in which no more resets happen, every request can still
  complete.

It leaves out atomics and TC2, flits in flight (a flit is parsed in the step
that sends it, so TC1 credits are not counted), strobe and poisoned beats,
packing of several messages per flit, requests to this port from a second
peer, synchronizer delays in a reset, and resets of a peer. Tag and slot n
always go to peer n mod 2, and a peer holds one of our requests or its
response at a time. These cuts were made to bring the run under five
minutes.

Atomic model
------------

The model advances the whole ``tl_atomic`` pipeline in one clock rule:
compare (registered against the table and the issue stage), issue (a miss
reads memory, a hit follows the youngest matching entry), execute and write.
A table entry lives from read issue to write response. Atomics and the
plain write leave the inbound queue in any interleaving and to either line.
The memory performs reads and writes in any order between clock edges, and
keeps AXI order only for writes with one AWID.

It checks that, once every operation is done, the old value returned by
each atomic and the final value of each line follow the order in which the
operations left the inbound queue, and that from every state all
operations can still complete.

It leaves out lane masks, 64-bit lanes, every operation other than ADD,
resets, and plain reads.

Decisions the models forced
---------------------------

These are rules that the plan did not state and that the specification
must carry.

* After the epoch advances onto a value whose count is not zero, that epoch
  stays closed. No request goes out with it, and every response that
  carries it is dropped as stale, until its count reaches zero. Holding new
  requests alone is not enough, because an old response can arrive after
  the fourth fabric reset and before any new request.
* The epoch counts live in the link domain and are cleared by a link reset,
  since the link layer then drops everything in flight. The epoch value is
  kept.
* An inbound TC0 credit is returned only while the records in use, plus the
  records that credited flits may still need, leave one record free. For
  each requesting peer the flits that may still need one are its limit less
  the flits read out and not yet credited and less those in the inbound
  queue.
* A memory operation started before a link reset keeps its record index
  busy until its response has been dropped. A new request must not start a
  memory operation under that index before then.
* A fabric reset abandons the local memory operations that are in flight.
  The integration notes must state that local memory is reset with the
  fabric domain, or the initiator must drain it first.
* A link reset completes with SLVERR every tag and slot that is not yet
  done, whether it was sent or still queued.
* A hitting atomic takes the forwarded result into its own table entry when
  its source executes, or at issue if the source has already executed. The
  source entry may retire at its write response before the follower
  executes.
* A hit registered in compare whose entry has retired by the issue cycle
  becomes a miss and reads memory.
* Every atomic write uses one AWID, so memory performs and answers them in
  issue order. With distinct IDs a follower's write can overtake its
  source's write.
* An atomic waits for an older plain write to its line at the head of the
  TC2 region, ahead of compare. If it waited in compare, the held write
  would wait for it in turn.
* Issue and compare stall while the table is full. Execute takes the oldest
  ready entry.

Counterexamples
---------------

Each was found in a variant of the model with one rule removed, and each
becomes a testbench case.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Sequence
     - Failure
   * - Epoch closed, only new requests held
     - Read on tag 1 to peer 1 is sent with epoch 0 and served. Four fabric
       resets bring the epoch back to 0. Peer 1 then returns the response.
     - Stale response accepted as current (unexpected read response).
   * - Wait before reusing an epoch
     - Fabric reset, write on slot 1 to peer 1 sent with epoch 1 and
       served. Four fabric resets. A read on tag 0 goes out at once with
       epoch 1, then peer 1 returns the old write ack.
     - Old write ack accepted as current (unexpected write ack).
   * - Error answers on fabric reset
     - Peer 0 sends a write to this port, then a fabric reset frees its
       record without an answer.
     - Peer 0's write never completes.
   * - Orphan marking on link reset
     - Peer 0 sends a read, the fabric starts it on ``ini_``, a link reset
       follows, and memory then answers it.
     - The answer is taken for whatever request holds the record.
   * - Issue-stage compare
     - Two fetch-adds to one line back to back. The second is compared
       while the first is in issue, so both miss.
     - Both return 0 and the line ends at 1.
   * - Result copied into the follower
     - Three fetch-adds, the third following the second. The second's
       write response retires its entry before the third executes.
     - Forward from a retired entry.
   * - One AWID for atomic writes
     - Two fetch-adds to one line, the second following the first. Memory
       performs the second write before the first.
     - The line ends at 1 after returning 0 and 1.
   * - Plain write held by atomics in the unit
     - A fetch-add enters compare, then a plain write to its line arrives
       and is performed before the atomic's read.
     - The atomic returns the written value although it left the queue
       first.
   * - Atomic waits ahead of compare
     - Fetch-add A0 in the table, a plain write to its line arrives and is
       held, then fetch-add A1 to the line enters compare and waits there.
     - Deadlock between A1 and the write.
