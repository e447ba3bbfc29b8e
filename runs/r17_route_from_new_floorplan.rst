r17: memories on the pin grid, notch pins inside the die, third route attempt
=============================================================================

Run r17 is ``make route NUM_CORES=12`` at commit ``394471a``, from the
floorplan on (synthesis unchanged): the memories' bottoms on the 2.16 um
grid, so that their M4 pins lie on the M4 tracks, the notch pins set
wholly inside the die, and the ``clk_scan`` feed with a repeater every
40 um. Stage times: floorplan 65 s, global placement 647 s, placement
with its repair 196 s, trees 824 s, global routing 2239 s.

Placement and trees
-------------------

The placement stage's repair ended with setup met (WNS +1.4 ps, SS,
estimated wires). The tree stage:

.. code-block:: text

   CTS: clk_scan feed to lnk, 200 um, 5 repeaters
   CTS: clk_scan feed to fab, 204 um, 5 repeaters
   CTS: 438 clock gates become 2815 leaf gates, 1108 cells removed
   CTS: 8 wide tree nets split by 9 driver copies
   CTS: after repair
   group                pins  slow_min  slow_max slow_mean    spread  fast_max
   clk_fab flops       18573     292.4     387.2     320.5      94.8     236.1
   clk_fab macros         20     330.1     392.7     362.6      62.7     223.1
   clk_lnk flops       14393     292.5     347.2     314.2      54.6     201.8
   clk_lnk macros         18     354.3     410.2     374.0      55.9     236.6
   clk_ring flops       1160     221.4     233.0     227.1      11.6     124.2
   worst slack max -9.48
   worst slack min -34.35
   [INFO RSZ-0032] Inserted 4403 hold buffers.

The hold repair after the trees stopped (RSZ-0064) on three
``tgt_aw*`` inputs into the write-address buffer: their port buffer also
feeds ``aw_fail``, which has 44 ps of setup slack, and the flop's clock
arrives 35 ps after the mean arrival that the port budget counts from
(FF: 208 against 173 ps). Global routing's repair then fixed them.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1104967        443705           40.16%             0 /  0 /  0
   M3             1641831        697880           42.51%             0 /  0 /  0
   M4             1262662        342605           27.13%             0 /  0 /  0
   M5             1260807        194203           15.40%             0 /  0 /  0
   M6              854107        138306           16.19%             0 /  0 /  0
   M7              862639          8706            1.01%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1350155 um
   [INFO RSZ-0032] Inserted 1734 hold buffers.

   group                pins  slow_min  slow_max slow_mean    spread  fast_max
   clk_fab flops       18573     302.9     407.0     334.3     104.1     251.8
   clk_fab macros         20     341.6     405.8     378.7      64.2     232.1
   clk_lnk flops       14393     303.4     367.7     327.8      64.3     217.2
   clk_lnk macros         18     367.3     425.6     387.5      58.3     247.9
   worst slack max -1.50
   worst slack min 8.27

Our skew and insertion check on the global-route database (``make
check-clocks``, placement estimate of the wires):

.. code-block:: text

   mode     corner  clk_lnk skew / insertion   clk_fab skew / insertion
   func     slow    108.5 / 376.7 ps           93.8 / 361.1 ps
   capture  slow    108.5 / 426.0 ps           93.8 / 410.0 ps
   shift    slow     50.2 / 702.2 ps           86.8 / 948.8 ps
   func     fast     84.5 / 258.2 ps           83.9 / 258.8 ps
   capture  fast     84.5 / 282.7 ps           83.9 / 282.9 ps
   shift    fast     46.8 / 450.6 ps           83.9 / 630.9 ps

The link flops alone now span 50 ps (r16: 110); the link skew of 108 ps
is between its flops and its SRAM clock pins, which come 40 to 60 ps
later. Every mode still misses at the slow corner.

The repeaters did not shorten the shift trees. A shift-mode path at the
slow corner shows why: placement's repair had buffered ``clk_scan`` as
data (the flow's SDC has no ``clk_scan`` clock) with a BUFx3, a BUFx3 and
a BUFx2, 290 ps before the fabric feed begins and 180 ps before the link
feed. The shift trees of the two domains therefore differ by about 320
ps, and a ``scan_in`` port whose budget counts from the link tree misses
hold by 318 ps at a fabric flop:

.. code-block:: text

     2   18.6  101.6   69.4   94.2 ^ input1427/Y (BUFx3_ASAP7_75t_R)
     2   37.0  161.4   95.2  201.3 ^ place23348/Y (BUFx3_ASAP7_75t_L)
     1   36.4  221.7  139.1  340.4 ^ place23347/Y (BUFx2_ASAP7_75t_L)
     1    8.4   34.5  148.6  489.0 ^ scan_feed_fab24831/Y (BUFx16f_ASAP7_75t_SL)
   ...
                                  941.8 ^ u_fabric.u_write_track.resp[18][0]$_SDFFCE_PN0P_/CLK
                            -318.0   slack (VIOLATED)   (scan_in[10] -> SI, shift, SS)

Commit ``75f9a87`` takes those buffers off in the tree stage and gives the
port one BUFx16f. Applied to this run's placed database in a scratch
session (not yet a flow run), the feed reaches the link and fabric scan
muxes at 152 and 153 ps (SS, placement estimate).

Detailed routing
----------------

The first attempt (``make route``) stopped in its first round with
DRT-0255 on ten nets, all M7 pins on the notch's upper edge
(``lnk_tx_data[10]``, ``[22]``, ``[130]``, ``[140]``, ``[156]``, ``[168]``,
``[186]``, ``[200]``, ``[216]``, ``lnk_tx_credit_peer[1]``), in worker
boxes from y = 111.72 to 115.71 um. None of the 34 SRAM-pin failures of
runs r15 and r16 came back: the memories on the 2.16 um grid cured them.

The routing cells are 3.99 um tall counted from the die's bottom, so one
cell edge falls at 115.71 um, 0.15 um above the notch's edge at 115.56. A
0.2 um pin from 115.56 to 115.76 lies mostly in a cell that is almost all
notch obstruction. Commit ``f7d2c23`` makes the notch's upper-edge pins
0.5 um long. ``flow/eco_notch_pins.tcl`` placed the ports again by that
``flow/pins.tcl`` on this run's global-route database (274 pins longer,
none moved), found pin access again (449 s) and routed globally again
(42 s, no overflow, 26.2% usage, 1,353,824 um). A clean build places the
same pins from the floorplan on; its placement will differ slightly
from this run's.

The second attempt ran the flow's detailed routing (``do-5_2_route``,
twelve threads) on that database. It stopped again in its first round,
after 19 minutes (peak memory 47.4 GB of the machine's 47), with
DRT-0255 on 51 nets: 16 on the notch's upper edge (15 ``lnk_tx`` pins and
``clk_lnk``), now in the routing cells above the edge (y from 115.71 to
119.70 um), and 35 M7 pins on the die's top edge (16 ``ini_*``, 19
``tgt_*``), which had routed in every earlier attempt:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net tgt_araddr[7] in worker of routeBox ( 0 227430 ) ( 3990 231120 ).
   Failed to find a path between pin hold25711/A and source aps:
   ( 361 701 6 ) (Idx) / ( 8557 231076 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net clk_lnk in worker of routeBox ( 151620 115710 ) ( 155610 119700 ).

The top-edge pins did not move (the script checks the notch pins only,
and a look at three top pins shows the same boxes before and after), but
they reach 0.1 um above the die: ``place_pin`` centres a pin on its
location, and ``flow/pins.tcl`` put the top edge's pins on the edge
itself (231.02 to 231.22 um on a die 231.12 um tall). Why they failed only
after the script's pin access and global routing is not known: that
global routing ran outside the flow's global-route step, and whatever of
its settings the database does not carry (only the routing layers, M2 to
M7, were checked) may differ. Commit ``cd9073f`` puts every pin wholly
inside the die, on every edge (a scratch session on the floorplan
database finds none of 2,137 outside).

A third attempt, in a scratch folder and not through ``make``, kept the
global-route guides of the stage itself and only placed the ports again
by the ``flow/pins.tcl`` of ``cd9073f`` (top-edge pins 0.1 um lower,
notch pins 0.5 um), then ran the flow's detailed routing at eight threads
(18 minutes, peak 37.6 GB). It stopped in its first round on the same ten
notch M7 pins as the first attempt, in the cells below the edge, and on
nothing else:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net lnk_tx_credit_peer[1] in worker of routeBox ( 151620 111720 ) ( 155610 115710 ).
   [ERROR DRT-0255] Maze Route cannot find path of net lnk_tx_data[10] in worker of routeBox ( 159600 111720 ) ( 163590 115710 ).

So the top-edge M7 pins route on the stage's own guides, and their
failures in the second attempt came with the script's global routing. The
global router gives a notch pin the routing cell below the edge, which the
obstruction nearly fills, and an M7 pin finds no way out of it; the M5
pins beside them, placed the same way, routed in all three attempts.
Commit ``21902f9`` puts the notch's upper-edge pins on M5 only (0.2 um,
inside the die; 274 pins over 147 um of edge). It has not been routed
yet; the next attempt runs from the floorplan.

Not done in this run: fill, GDS, the final report, the full sign-off run,
the hand-off views and our own checks on a final netlist. All figures rest
on estimated or global-route parasitics and the typical-only SRAM view,
so they are estimates.
