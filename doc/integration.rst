Seamark-TL integration notes
============================

Seamark-TL is delivered as one hard block, ``seamark_tl``, and the
accelerator carries 18 of them, one for each scale-up link port. Each copy
sits with its link layer in the notch of its L-shaped outline. These notes
give what the chip must provide around a copy and what it can rely on.
Port behaviour, the message format and the registers are in Seamark-TL
interface.

The block is not signed off. Unless a figure names another run, it comes
from run r19, the database that ``make`` built from the floorplan on
(timing session of the ECO stage off), or from the sign-off trial on that
run before its timing ECO. Figures that rest on the SRAMs' typical-only
view are estimates, and the tables say so.

Outline
-------

The outline is a 1.3 to 1 rectangle less its lower-right quarter, which the
link layer occupies. Coordinates are in um from the block's lower-left
corner (run r19 floorplan).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box
     - 302.40 x 231.12
   * - Notch (link layer)
     - 151.20 x 115.56, from (151.20, 0) to (302.40, 115.56)
   * - Notch's inner corner
     - (151.20, 115.56)
   * - Core margin
     - 2.16 from every edge, the notch's edges included
   * - Core area
     - 50,132 um2, 52.9% used by cells and macros at the floorplan
   * - Signal layers
     - M1 to M7
   * - Chip supply layers
     - M8 and M9, holding the block's straps only, with its supply pins
       on M9

The notch holds no rows, and hard obstructions on every routing layer keep
the block's signal and supply wires out of it. The link layer's own wires
and supply are therefore the chip's, up to the notch's two inner edges.

Pins
----

Every pin is a rectangle of the layer's minimum width and 0.2 um long,
placed wholly inside the outline with its centre 0.1 um from the edge. The
pins of a group are spread evenly along their stretch of edge in name
order, and where two layers are given they alternate. The exact positions
are in the abstract. Counts are from the abstract of run r19 (2,135 signal
pins).

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch (um)
     - Layer
     - Ports
     - Pins
   * - Top, left half
     - x 2.10 to 150.10
     - M5
     - ``tgt_*``
     - 712
   * - Top, centre
     - x 151.20
     - M5
     - ``clk_fab``
     - 1
   * - Top, right half
     - x 152.31 to 300.29
     - M5
     - ``ini_*``
     - 698
   * - Notch, upper edge
     - x 151.70
     - M5
     - ``clk_lnk``
     - 1
   * - Notch, upper edge
     - x 152.97 to 300.13
     - M5
     - ``lnk_tx_*``
     - 273
   * - Notch, left edge
     - y 113.86 down to 2.21
     - M4 and M6
     - ``lnk_rx_*``
     - 273
   * - Left, upper group
     - y 227.82 down to 175.64
     - M4 and M6
     - ``rst_fab_n``, ``scan_en``, ``scan_in[15:0]``, ``test_mode``,
       ``test_occ_go``, ``test_occ_sel``
     - 21
   * - Left
     - y 173.34
     - M6
     - ``clk_scan``
     - 1
   * - Left, middle group
     - y 170.70 down to 118.20
     - M4 and M6
     - ``rst_lnk_n``, ``scan_out[15:0]``
     - 17
   * - Left, lower group
     - y 114.15 down to 2.41
     - M4 and M6
     - ``ring_*``, ``clk_ring``, ``rst_ring_n``
     - 138

The pins on the notch's upper edge lie just above y = 115.56 and those on
its left edge just left of x = 151.20, so the link layer's pins meet them
at the notch's edges. ``ring_node_id`` must be tied off by the chip, with
a different number for each copy on one ring.

Placing the copies
------------------

Each of the 18 link ports takes one copy, with that port's link layer in
the copy's notch and abutting its two inner edges. ``clk_lnk`` comes from
the link layer into the notch's inner corner. Both AXI4 ports and
``clk_fab`` face the fabric on the top edge, and the ring, scan and test
ports face the chip's ring and test controller on the left edge.

The abstract gives the block as its bounding box with the notch obstructed
on every layer, because the kit's technology LEF defines no OVERLAP layer
for an L-shaped outline. A top that places the link layer in the notch
must therefore allow that instance to overlap the block's box.

Seamark-TL plan fixes the outline, the notch and the edge of every port
group. Neither it nor the specification states the orientation of the
copies or their spacing on the die. We built and analysed the block in R0
only, and the abstract states no SYMMETRY. A mirrored or rotated copy
moves the notch and its pins to another corner and moves the M8 and M9
straps against the chip's bumps, so the drop figures below hold only for
R0 copies whose bumps fall where listed under Power. The outline's width
(302.40 um) is not a multiple of the 50 um bump pitch, so copies placed
side by side at that pitch would each see the bumps at another offset. No
such offset has been analysed.

Signals of the chip must not be routed over the block. The block's signals
use M1 to M7, and M8 and M9 over it carry only the supply.

Clocks
------

The four clocks are asynchronous to each other, so the chip may take them
from any sources. Each fast clock enters its own on-chip clock controller
next to its pin, so the chip delivers the raw clocks in every mode and
the test clock on ``clk_scan`` alone. Insertion is from the clock pin to
the register clock pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Entry (um)
     - Path in the block
   * - ``clk_lnk``
     - 888.889 ps (1.125 GHz)
     - the link layer's PLL
     - notch's inner corner (151.70, 115.66), M5
     - link controller at the notch's inner corner, then the link tree
   * - ``clk_fab``
     - 1000 ps
     - the chip clock
     - top edge (151.20, 231.02), M5
     - fabric controller under the pin, then the fabric tree
   * - ``clk_ring``
     - 4 ns
     - the register ring
     - left edge (0.10, 114.15), M4
     - ring clock mux (``clk_scan`` when ``test_mode`` is 1), then the ring
       tree
   * - ``clk_scan``
     - 10 ns
     - the chip's test controller, in test modes only
     - left edge (0.10, 173.34), M6, at equal wire length to both
       controllers
     - both controllers and the ring clock mux

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk_lnk``
     - ``clk_fab``
     - ``clk_ring``
     - Run
   * - Insertion in ``func``, slow corner
     - 317.2 ps
     - 340.1 ps
     -
     - r31, final database, sign-off's parasitics (``make check-clocks``)
   * - Insertion in ``capture``, slow corner
     - 347.9 ps
     - 370.5 ps
     -
     - r31, final database
   * - Insertion in ``shift``, slow corner
     - 434.6 ps
     - 453.6 ps
     -
     - r31, final database
   * - Skew, slow corner, every mode
     - 75.8 ps
     - 71.8 ps
     -
     - r31, final database
   * - Flops in ``func``, slow corner, late arrival: range and mean
     - 287.9 to 390.1 ps, mean 314.0
     - 282.1 to 376.2 ps, mean 314.6
     - 212.5 to 230.6 ps, mean 220.4
     - r19, flow's final report, extracted
   * - Flops in ``func``, fast corner, latest
     - 235.5 ps
     - 226.8 ps
     - 124.1 ps
     - r19, flow's final report
   * - Flops in ``shift``, slow corner, mean ``clk_scan`` arrival
     - 433.9 ps over link and fabric flops together
     - the same
     - 250.9 ps
     - r31, ECO stage, extracted

The plan asks for 80 ps of skew and 350 ps of insertion in each fast
domain in every mode. Skew is met; insertion is met in ``func``, and
missed in ``capture`` for ``clk_fab`` and in ``shift`` for both. In
``shift`` the ring flops see ``clk_scan`` about 183 ps before the fast
domains' flops (r31; about 200 ps in r19).

The raw ``clk_lnk`` and ``clk_fab`` pins drive the controllers' own flops,
pulse gate and mux with no buffer between (r18 whole run, clocks and
electrical), so the chip's clock driver sees those pins directly.

Port timing
-----------

Each port budget is the share of the period that the chip takes outside
the block. It counts from the clock edge as it arrives at the block's
registers, taken at the register nearest the mean arrival of that clock
(in ``func`` at the slow corner about 314 ps after the pin in both fast
domains, run r19). An input must be stable no later than the maximum
after that edge and may change no earlier than the edge itself (minimum
0). An output is stable no later than the maximum before the next such
edge and holds its value until that edge. The chip's
registers at the far end of a port must be clocked against that point, or
the difference comes out of the budget.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Inputs, max and min
     - Outputs, max and min
   * - ``func``, ``capture``
     - ``lnk_*``
     - ``clk_lnk``
     - 350 ps, 0
     - 350 ps, 0
   * - ``func``, ``capture``
     - ``tgt_*``, ``ini_*``
     - ``clk_fab``
     - 500 ps, 0
     - 500 ps, 0
   * - ``func``
     - ``ring_*``
     - ``clk_ring``
     - 1600 ps, 0
     - 1600 ps, 0
   * - ``capture``
     - ``ring_*``
     - ``clk_scan``
     - 1600 ps, 0
     - 1600 ps, 0
   * - ``func``, ``capture``
     - ``scan_in``, ``scan_out``
     - none
     - 4 ns from the pin, no hold check
     - 4 ns to the pin, no hold check
   * - ``shift``
     - ``scan_in``, ``tgt_*``, ``ini_*``, ``lnk_*``, ``ring_*`` inputs,
       every output
     - ``clk_scan``
     - 4000 ps, 0
     - 4000 ps, 0
   * - every mode
     - ``rst_lnk_n``, ``rst_fab_n``, ``rst_ring_n``, ``test_occ_go``,
       ``test_occ_sel``
     - none
     - 888.9 ps from the pin, no hold check
     -
   * - every mode
     - ``test_mode``, ``scan_en``
     - none
     - constant for the mode, not timed
     -

The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that
every output carries 5 fF. Setup uncertainty is 25 ps on ``clk_lnk`` and
30 ps on the other clocks, hold uncertainty 8 ps, with 5% derates on cells
and nets and 10% on the register-file macros. Where the chip drives an
input more weakly or loads an output more, those ports must be timed again
with the block's timing model.

Constant and unused ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Some AXI outputs carry a value that the design fixes, and some ID bits of
the initiator's responses are never read. Synthesis ties those outputs off
and leaves those inputs unconnected, so the timing models give them no
arc. The memory must still drive the unused inputs, but their value does
not matter.

.. list-table::
   :header-rows: 1

   * - Port
     - Value
     - Reason
   * - ``ini_araddr[4:0]``
     - 0
     - whole 32-byte lines
   * - ``ini_arburst[1:0]``
     - 1
     - INCR bursts only
   * - ``ini_arid[4:0]``
     - 0
     - read IDs differ in bit 5 alone
   * - ``ini_arlen[7:1]``
     - 0
     - reads of one or two beats
   * - ``ini_arsize[2:0]``
     - 5
     - full 32-byte beats
   * - ``ini_awaddr[4:0]``
     - 0
     - whole 32-byte lines
   * - ``ini_awburst[1:0]``
     - 1
     - INCR bursts only
   * - ``ini_awlen[7:2]``
     - 0
     - writes of one to four beats
   * - ``ini_awsize[2:0]``
     - 5
     - full 32-byte beats
   * - ``ini_bid[4]``
     - unused
     - the inverse of bit 5 in every write ID
   * - ``ini_rid[4:0]``
     - unused
     - read IDs differ in bit 5 alone
   * - ``tgt_rresp[0]``
     - 0
     - OKAY or SLVERR only

Resets
------

Each reset is asserted asynchronously at any time and released through
two-flop synchronizers in every domain that it reaches, so its release
needs no phase relation to any clock. The lengths below hold in ``func``
with the three functional clocks running. After a release the first access
may be made in the next cycle, because ready outputs stay low until the
logic behind them is ready.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized in
     - Minimum, alone
     - Minimum, with the others
   * - ``rst_lnk_n``
     - link, fabric and ring domains, and the link controller directly
     - 256 ns (64 ``clk_ring`` cycles)
     - 256 ns
   * - ``rst_fab_n``
     - fabric, link and ring domains, and the fabric controller directly
     - 256 ns
     - 256 ns
   * - ``rst_ring_n``
     - ring domain
     - 256 ns
     - 256 ns

A reset of one domain alone is allowed at any time, and its effects on
the other domains are given in Seamark-TL interface, Resets. A link reset
alone assumes that the link layer re-initializes its peers at the same
time, so that no response to an earlier request arrives afterwards. The
testbench holds every reset for 256 ns (64 ring periods) in its reset runs
(``reset_link``, ``reset_fabric``, ``reset_ring``, ``reset_edges`` and
``reset_all`` for all three together), and all pass on the RTL. Our
four-state check holds each reset alone and all three together for 256 ns
at random phases. It fails on the final netlist of run r18 on ``scan_out``
alone (see Test).

Credit limits
-------------

Each port's ``CREDIT_LIMIT`` registers give how many flits it may have in
flight to each peer and class. The receiving port holds 8 TC0 and 8 TC2
flits in all, so software must keep the sum over all senders of their TC0
(and TC2) limits towards one port at or below 8. TC1 limits need only cover
the link layer's own buffering, because responses never wait for space. The
reset limits of four flits a class suit two active peers. A ring reset
alone keeps the limits in force but returns the registers to their reset
values, and a later link reset applies what the registers then hold, so
software writes the limits again after a ring reset.

Local memory
------------

The local memory's AXI4 interface must be reset with ``rst_fab_n``,
because a fabric reset abandons the initiator's transactions in flight.
The initiator port expects a memory that accepts INCR bursts of full 32-byte
beats, up to 16 beats. The atomic rate depends on its latency L (read issue
to data, and write to response): full rate needs about 2L + 4 <= 16 fabric
cycles. Beyond that the rate is about 16 / (2L + 4) atomics per cycle, 150
per 1000 cycles at L = 50.

Test
----

The chip's test controller drives ``clk_scan`` and four test pins. The
link and fabric controllers each pass their raw clock in ``func``,
``clk_scan`` in ``shift``, and in ``capture`` two pulses of their raw clock
when selected. The ring flops take ``clk_scan`` in both test modes.

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
     - ``capture``
     - Rule
   * - ``test_mode``
     - 0
     - 1
     - 1
     - changes only while ``clk_lnk``, ``clk_fab``, ``clk_ring`` and
       ``clk_scan`` are all low or stopped
   * - ``scan_en``
     - 0
     - 1
     - 0
     - changes only while ``clk_scan`` is low and no capture window is
       open
   * - ``test_occ_go``
     - 0
     - ignored
     - a rise starts one window
     - asynchronous, synchronized by two flops on each raw clock
   * - ``test_occ_sel``
     - any
     - set for the next window
     - held
     - 0 selects the link controller and 1 the fabric controller, and it
       changes only in ``shift`` or with both fast clocks stopped
   * - ``clk_scan``
     - not used (stopped in our checks)
     - 100 MHz
     - clocks the ring flops only
     -
   * - ``clk_lnk``, ``clk_fab``
     - running
     - may run (they clock only the controllers' own flops)
     - running at the functional rate
     -
   * - ``rst_lnk_n``, ``rst_fab_n``, ``rst_ring_n``
     - as needed
     - released
     - released
     - an asserted link or fabric reset holds its controller, which then
       passes no pulse

A pattern runs as follows. The controller check (``make check-occ``) uses
this order at random clock phases.

#. Release the resets in ``func``.
#. With ``clk_scan`` low, raise ``scan_en``. Then, with all four clocks low
   or stopped, raise ``test_mode``. Set ``test_occ_sel``.
#. Shift the chains with ``clk_scan``. A rise of ``test_occ_go`` here
   starts nothing, but it must be low again before ``scan_en`` falls, with
   time for the synchronizers to settle (three ``clk_scan`` cycles in the
   check), so that no rise is left in them.
#. With ``clk_scan`` low, lower ``scan_en``. The block is now in
   ``capture``.
#. Raise ``test_occ_go``. The selected controller passes the fourth and
   fifth rising edges of its raw clock after the rise (one edge later when
   the first synchronizer stage misses it), one period apart, and the
   other controller passes none. Keep it high until both pulses have
   passed (30 ns in the check), then lower it. Only a rise is acted on.
#. With ``clk_scan`` low, raise ``scan_en`` and shift the result out.

The check passes 14 of 14 items on the final netlist of run r19. Each
window gives two full pulses one period apart, ``shift`` passes every
``clk_scan`` edge and no fast pulse, and no runt appears in random mode
changes. It runs on a zero-delay netlist, and the mode pins are constants
in every mode's constraints, so the settling of ``test_mode`` and
``scan_en`` through their buffer trees before the next clock edge is not
timed anywhere. The check watches the two controllers'
outputs only, so the ring clock mux under a ``test_mode`` change is not
checked. The pulse latency above follows from the controllers' design and
is not measured.

Scan chains
~~~~~~~~~~~

The block has 16 chains, each inside one clock domain, on ``scan_in[i]``
and ``scan_out[i]``. The scan flop has only an inverted output, so every
flop holds the inverse of the bit that its predecessor held, and a bit
shifted in leaves ``scan_out`` after N shifts, inverted when the chain's
length N is odd. The reset synchronizers and the controllers' own flops
are on no chain. Lengths are those of run r19 (34,112 flops).

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - ``scan_out`` after N shifts
   * - 0
     - link
     - 2055
     - inverted
   * - 1
     - link
     - 2056
     - as shifted in
   * - 2
     - link
     - 2055
     - inverted
   * - 3
     - link
     - 2056
     - as shifted in
   * - 4
     - link
     - 2055
     - inverted
   * - 5
     - link
     - 2056
     - as shifted in
   * - 6
     - link
     - 2056
     - as shifted in
   * - 7 to 13
     - fabric
     - 2321 each
     - inverted
   * - 14
     - fabric
     - 2322
     - as shifted in
   * - 15
     - ring
     - 1154
     - as shifted in

The chains are shared out by flop count over the three domains and
stitched in placement order, so lengths change from build to build and the
chain report of the build that is handed off is the one to use. In run r19
only chain 15 ends on a flop that reset sets, so the other outputs can be
unknown after reset in simulation, and our four-state check failed on
``scan_out`` on the final netlist of run r18. The stitch now ends every
chain on a flop that reset sets (run r20: every chain ends on a
synchronous-reset flop of its domain, with the same lengths as r19), and
the four-state check passes on the final netlists of runs r21 and r22. Our
scan shift simulation (``make check-scan``) passed every chain with this
inversion on the placed netlist of run r12, the global-route netlist of
run r16 and the final netlists of runs r21 and r22.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, with its pins on
the M9 straps. Power and drop are judged at the typical corner (0.7 V).
The M9 straps run vertically and the M8 straps horizontally, 1.8 um wide,
each net every 10 um. They stay out of the notch, so the M9 straps
right of its left edge start above it at y = 116.56, and the M8 straps
below its top end before x = 151.20.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 strap centres (x, um)
     - M8 strap centres (y, um)
   * - ``VDD``
     - 10.16 + 10k, 30 straps
     - 10.16 + 10k, 22 straps
   * - ``VSS``
     - 7.16 + 10k, 30 straps
     - 7.16 + 10k, 23 straps

The drop figures assume the chip's bumps on a 50 um grid for each rail,
with 16 um pads, fed as ideal sources at every 2 um along each M9 strap of
the pad's net under the pad. The sign-off configuration lists the feed
points.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Pads on the block
     - Feed points
   * - ``VDD``
     - (10.16 + 50i, 10.16 + 50j)
     - 24 (three of them reach only the straps' ends just above the
       notch)
     - 171
   * - ``VSS``
     - (35.16 + 50i, 35.16 + 50j)
     - 18
     - 288

.. list-table::
   :header-rows: 1

   * - Figure
     - ``VDD``
     - ``VSS``
     - Run
   * - Block's static drop (estimate)
     - 2.18% (15.3 mV at a ``clk_lnk`` tree buffer, (155.79, 135.27))
     - 1.87% (13.1 mV at an outbound queue macro, (212.13, 160.80))
     - r19 sign-off trial, before its timing ECO
   * - Limit, bump to cell
     - 3% (21.0 mV)
     - 3% (21.0 mV)
     - specification
   * - Left for the chip's grid, supply to the block's M9 under each bump
     - 0.82% (5.7 mV)
     - 1.13% (7.9 mV)
     - r19 sign-off trial
   * - Block's static drop with the earlier grid (1.6 um every 25 um)
     - 3.87%
     - 3.66%
     - r18 whole sign-off run

The drop is taken at the workload's power below. The chip's own drop
adds to the block's, so the chip must hold its drop at each of the block's
bumps within the share in the table. Dynamic drop and current density have
not been judged.

Power at the workload (estimate), run r19 sign-off trial, in ``func`` at
the typical corner with extracted parasitics and the activity of the
testbench's ``workload`` run (seed 1, 1.0 ns fabric period, about 9,040
fabric cycles, ``clk_scan`` stopped):

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - Standard cells, from Liberty
     - 39.7 mW
   * - 19 register-file macros, from their typical Liberty view
     - 35.8 mW
   * - 1.5 mW for each macro, the specification's SRAM allowance
     - 28.5 mW
   * - Total
     - 103.9 mW, about 148 mA at 0.7 V

Of the Liberty part (75.4 mW), 58.4 mW is internal, 14.2 mW switching and
2.8 mW leakage. The whole sign-off run of run r18 gave 103.95 mW. Neither
figure holds the timing ECO's cells (about 1,600 hold buffers in run r19's
edits), and the macros' share rests on their typical-only view.

Hand-off views
--------------

``make views`` writes the views of the final database into
``build/views``. Each view is written in an openroad session of its own,
and each timing view with only its own corner loaded, because with several
corners loaded the fast model takes the slow clock-to-output and hides
hold misses at the top. ``VIEWS_DB`` and ``VIEWS_DIR`` choose the database
and the folder, and ``VIEWS_PARASITICS=placement`` times a database that has
no routing. Each view can also be made alone by its target in the table.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Target
   * - ``seamark_tl.gds``
     - the layout as the flow merged it, without the placement blockage
     - ``make views-gds``
   * - ``seamark_tl.lef``
     - the abstract, unbloated, with the notch obstructed on every layer
     - ``make views-lef``
   * - ``seamark_tl.v``, ``seamark_tl.pg.v``
     - the netlist without physical-only cells, and with every cell and
       its supply pins
     - ``make views-netlist``
   * - ``seamark_tl.CORNER.spef``
     - parasitics extracted with the platform's rules, for ``slow``,
       ``typical`` and ``fast``
     - ``make views-spef``
   * - ``seamark_tl.CORNER.lib``
     - the timing model of each corner, from that corner's parasitics
       (estimate, SRAMs from their typical view), with ``VDD`` and ``VSS``
       as supply pins at the corner's voltage
     - ``make views-liberty``
   * - ``seamark_tl.MODE.sdc``
     - the constraints of ``func``, ``shift`` and ``capture`` as read with
       the clock trees built, with the slow corner loaded
     - ``make views-sdc``

The timing models are written from the ``func`` constraints with no
driving cell on the four clock ports, since the model would otherwise
count that cell's delay into every arc. The chip's own clock drivers
therefore count at the top. Each Liberty session checks the constraints
that it wrote and stops when a clock port still has a driving cell. There
is no model of ``shift`` or ``capture``.

The mode SDCs are the block's own constraints. They keep the
``BUFx4_ASAP7_75t_R`` driving cell on every input, the clock ports
included, and their port delays name an internal register clock pin as the
reference, so they serve a top that times the block's netlist and not one
that uses the models.

The flow's GDS merge writes the placement blockage over the notch on a
spare layer (31/0 in run r19), which is no mask layer. ``make views-gds``
leaves that layer out. GDS keeps no layer names, so the layer is given by
number (``VIEWS_GDS_BLOCKAGE``), and the step stops when the layer is
missing, is one of the platform's mask layers or is used by any cell.

The supplies of each model are ``pg_pin`` groups with a voltage map, at
the nominal voltage of that corner's cell libraries (0.63 V slow, 0.7 V
typical, 0.77 V fast), and every signal pin names them as its related
supplies.

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction (in run r19 they differ only in their date line), and the
corners differ in the cells' Liberty alone.

``make views-check`` reads every view back once and fails when one cannot
be read or disagrees with these notes. KLayout reads the abstract and the
layout and checks their size, the notch (obstructed on every routing layer
in the abstract, free of shapes on every layer of the layout) and the edge
of each pin. OpenSTA reads each corner's model and checks its pins, clocks
and arcs against the netlist's ports, with the test pins, the resets and
``scan_in`` taken as in Port timing and Test. The ports in Constant and
unused ports must match the netlist's tie cells and unconnected inputs.
They need no arc, and any other data port without its arcs fails the
check, as does a listed port that has one, a supply given as a signal pin
or a supply at another voltage than the corner's cell libraries. The check also reads the mode constraints and the
parasitics on the linked netlist.

In run r19 ``make views`` wrote all of these for the database built with
the ECO stage's timing session off, in about five minutes (abstract with
2,137 pins, SPEF from 154,685 routed nets), and ``make views-check``
passes on them. That database misses timing, so the views are not those
of a signed-off block.

Open items at hand-off
----------------------

* Timing after routing misses on the r19 sign-off trial. Setup is
  -14.4 ps (59 endpoints) and hold -2.7 ps. In ``shift`` hold misses by
  120.3 ps at ``scan_in[7]`` and by 74.3 ps at ``ring_out_data``. The ECO
  stage's edits for these are not in any routed database yet.
* Slew reaches 690 ps on the test-mode nets at the slow corner (limit
  320 ps), and 11 ports meet logic with no buffer, among them ``clk_lnk``,
  ``clk_fab`` and some ``scan_in`` pins (r19 sign-off trial).
* Skew and insertion of both fast trees exceed 80 ps and 350 ps in every
  mode (r18, global route).
* The drop and power figures are estimates, taken before the timing ECO.
* Only R0 copies with the bump positions above have been analysed.
* The hand-off timing models have not been compared against timing of the
  block's netlist at the top.
