r01: first synthesis at full size
=================================

The whole RTL was synthesized for the first time at ``ATOMIC_LANES`` = 8,
at the slow corner, with the flow's settings of that commit
(``SYNTH_ARGS = -noabc``, LVT, RVT and SLVT).

.. code-block:: text

   Number of cells                238929
   DFFHQNx1_ASAP7_75t_L            40118
   buffers (BUFx2, all flavours)   about 24600
   cell area                       about 30100 um2, macros 4869 um2

A second synthesis with ABC mapping for area (``ABC_AREA = 1``, no
``-noabc``) gave 234,281 cells and 33,900 um2, so the mapping is not the
cause. The count is about five times the planned 48,000 cells, and the flops
alone take a third of the area.

Cause
-----

A synthesis per module in Yosys (generic cells) showed where it goes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Generic cells
     - Main storage
   * - ``tl_atomic`` with its lane pairs
     - 48,500
     - 16 entries of 256-bit old and new values, three 256-bit 16:1 muxes
   * - ``tl_rx_parse``
     - 17,800
     - parse state for 48 streams, eight 256-bit header beats
   * - ``tl_axi_initiator``
     - 10,400
     - eight 256-bit first-beat buffers
   * - ``tl_packetizer``
     - 9,100
     -
   * - header FIFOs (five)
     - 13,600
     - 2 x 32 x 80 and 3 x 16 x 74 flops
   * - ``tl_req_record``, ``tl_credit``, ``tl_write_track``
     - 15,600
     -

Fix
---

The requirements let the atomic lane count set the size (4 to 8 after
trial synthesis). We made ``ATOMIC_LANES`` set the width of the whole atomic
datapath and table, so that an issue carries one lane group and an
eight-lane atomic takes two issues, and chose 4. The initiator now keeps one
first-beat buffer. The remote path (``tl_fab_remote``) fell from 76,354 to
43,996 generic cells, with the issue rate still one per cycle.

Still open
----------

The rest of the excess is in the link-side parser, the header FIFOs and the
per-peer state, which the plan itself calls for. The size check
(``signoff`` size, 1.5 times the limits file's 96,000 cells) stays open
until a synthesis of the reduced RTL is measured (run r02).
