r22: shift exception between the link and fabric trees, larger leaf gates
==========================================================================

Run r22 is ``make finish NUM_CORES=8`` from an empty build folder on a new
machine, at ``e9bc6ec``: the RTL of ``bd02fdb`` as in r21, with two
changes that r21's reports called for.

- The shift-mode hold exception at scan flops' D pins now covers every
  scan flop in ``constraints/shift.sdc``, and in ``constraints/flow.sdc``
  every ``clk_scan`` hold check at a link or fabric scan flop's D pin (in
  the merged constraints ``clk_scan`` reaches those flops only in shift).
  Reason and proof are those of the ring exception: with ``scan_en`` at 1
  no scan flop cell takes D (``make check-scan-select``). In r21 the hold
  repair met the link-to-fabric shift checks with four 110 ps cells on the
  completion FIFO's read mux, which cost 69 ps of functional setup and the
  slew on its select nets.
- Leaf clock gates are ICGx8DC in place of ICGx4, whose delay (35 to 48 ps
  at the slow corner in r21) had set the leaf stage's spread.

The exception as r22 ran it went too far. The early sign-off of r22's
placed database failed ``constrained``:

.. code-block:: text

   FAIL  constrained  25 of 26 items passed, 1780 s
         fail port_hold: 1041 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): ini_bid[0], ini_bid[1], ini_bid[2], ini_bid[3], ini_bid[5] and 1036 more

In shift the AXI and link inputs reach scan flops' D pins, and the
exception cut their hold with the registers'. The proof covers those
paths too, but a port timed for setup with no hold check is a fault of
the constraints, and r20's record shows that the shift hold from the
ports binds. ``constraints/shift.sdc`` now drops the hold check only on
paths from registers to scan flops' D pins, and ``constraints/flow.sdc``
only between the link and fabric registers (told apart by their
functional clock), as between the ring and the fast domains. r22's
flow therefore ran without hold repair from the ports to the fast
domains' scan D pins in shift, which the corrected shift constraints
time again.

Stage times at eight threads: synthesis 326 s, floorplan 99 s, global
placement 659 s, placement 329 s, trees 58 min, global routing 68 min,
detailed routing 2 h 9 min (48.99 GB at its peak, 13 GB of it in swap), eco and finish 12 min.

Trees
-----

442 inferred clock gates became 2,865 leaf gates; none was left as its own
leaf driver. The second tree (placement estimate, slow corner):

.. code-block:: text

   group                pins  slow_min  slow_max slow_mean    spread  fast_max
   clk_fab flops       19728     351.1     418.7     378.1      67.5     353.7
   clk_lnk flops       14360     347.4     431.3     386.0      83.9     351.4
   clk_ring flops       1160     207.7     228.3     220.1      20.6     192.2

Mean and spread are those of r21 (376.5 and 62.4 ps on ``clk_fab``, 384.1
and 86.2 ps on ``clk_lnk``): the larger gates did not shorten the tree.
Two costs of the larger gate showed instead:

- Its CLK pin takes 6.4 fF against 2.35 fF, and the last tree buffers that
  drive several gates slowed: at global route (placement estimate, slow
  corner) the gates' own CLK pins saw up to 119 ps of slew. The registers'
  clock pins did better than in r21: 3 of 35,258 over 60 ps and 113 over
  45 ps at the slow corner (sign-off's limit is 60 ps at the typical
  corner; r21 had 61 pins over it, extracted).
- Its ENA setup time is about 23 ps longer. The tree stage's repair opened
  at -385.6 ps on the ENA pins of one gate's 25 copies, whose shared enable
  net (one AO21x1, 53.6 fF) had 638 ps of slew; that is the copies'
  fan-out, which r21 had too, and the repair closed it.

The tree stage's repair ended at setup -25.5 ps and hold -46.8 ps (its
hold pass met RSZ-0064 at an input port), with 229 hold buffers.

Port budgets' reference register
--------------------------------

A probe of the second tree read the worst hold paths at the input ports:

.. code-block:: text

   Startpoint: lnk_rx_data[22] (input port clocked by clk_lnk)
   Endpoint: u_link.u_rx_parse.rx_data[22]$_DFF_P_
      301.6 ^ _230502__leaf2/GCLK (ICGx8DC_ASAP7_75t_SL)
      303.4 ^ u_link.u_rx_parse.atomic_table[10][10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        0.0 303.4 v input external delay
      408.9 ^ u_link.u_rx_parse.rx_data[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      -94.3   slack (VIOLATED)

The input delay counts from a reference register that sign-off's helper
chose as nearest to the mean arrival, but on that estimate it is clocked
at 303 ps against a mean of 386 ps. The tree stage read the constraints
right after loading the database, before any parasitics, so the reference
was chosen on pin loads alone; sign-off reads the constraints after
extraction. The repair therefore saw about 80 ps of hold miss at each
link input that sign-off will not see (and the same reference serves
global routing, whose constraints the tree stage writes). ``fcc95ed``
reads the constraints after the parasitics in both tree sessions; the
next run shows its effect.

Global route
------------

No overflow (27.6% of the routing resources). The repair reached setup
+4.8 ps against its 15 ps margin, then its hold pass added 745 buffers for
723 endpoints, and the port step one more:

.. code-block:: text

   [INFO RSZ-0046] Found 723 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 745 hold buffers.
   port hold: u_fabric.u_fab_remote.u_initiator.u_r.head[230]$_DFFE_PP_/D from ini_rdata[227] at 14.94 ps, 1 buffers
   u_link.u_rx_parse.atomic_table[1][40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1188.75 1220.01  -31.26 (VIOLATED)
   u_fabric.u_fab_remote.u_atomic.result[68]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1328.03 1351.25  -23.22 (VIOLATED)
   worst slack max -31.26
   worst slack min 14.77
   tns max -3526.69

r21 ended global route at -23.19 ps at one endpoint (TNS -0.02 ns); r22
ends 8 ps worse and with many more endpoints behind (TNS -3.53 ns), on the
link parser's atomic and write tables and the atomic unit's result, after
the hold pass as in r21. Flop arrivals
(slow corner): ``clk_fab`` spread 75.7 ps, mean 393.6; ``clk_lnk`` spread
87.4 ps, mean 401.7 (r21: 65.5 and 96.2 ps).

Detailed routing and finish
---------------------------

Detailed routing at eight threads, alone on the machine: 60,520, 8,305,
5,989, 196, 2, then 1 for several rounds and 0; 1,119,243 um of wire and
1,765,019 vias. The eco stage removed the floating clock-tree dummy loads,
and the finish stage wrote the GDS. The flow's final report (extracted
parasitics, both corners, the merged constraints as r22 ran them):

.. code-block:: text

   u_fabric.u_fab_remote.u_atomic.result[67]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1295.15 1337.60  -42.45 (VIOLATED)
   u_link.u_rx_parse.atomic_table[1][40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1166.70 1197.32  -30.63 (VIOLATED)
   u_iq_hdr1.storage[19][63]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  293.91  279.29  -14.61 (VIOLATED)
   worst slack max -42.45
   worst slack min -14.61
   tns max -3833.97

   group                pins  slow_min  slow_max slow_mean    spread  fast_max
   clk_fab flops       19728     337.4     408.1     367.9      70.7     221.6
   clk_lnk flops       14360     337.0     438.3     377.1     101.3     240.1
   clk_ring flops       1160     192.4     214.3     205.1      21.8     115.0

Against r21's final report (-69.04 ps setup at the completion FIFO's read
mux, hold +9.11 ps, TNS -0.20 ns): the completion FIFO's path is no longer
among the worst, so the shift exception removed its hold cells, but setup
now misses at many endpoints by up to 42 ps, and hold misses by 14.6 ps at
scan-in pins of the TC2 header FIFO's storage, chain hops inside the link
domain (the same check in ``clk_lnk`` and ``clk_scan``). Hold was met with
its 15 ps margin at global route, so detailed routing moved those hops by
about 30 ps. The link tree's spread grew from 87.4 ps at global route to
101.3 ps extracted (r21: 96.2 to 83.2), so the tree, not the exception,
is the first thing to read in the next run.

.. image:: r22_floorplan.png


Synthesis names
---------------

Synthesis of the same RTL with ``-nordff`` (a side run, not this layout)
left no flop named only by number, against 36 in r22's netlist (read
registers of memories: ``u_atomic.entry_line$rdreg``, the request
record's pending slots, ``u_rx_parse.stage1`` and the initiator's epoch
memories). The named flops are the same set in both netlists; the 36 were
copies. ``fcc95ed`` sets the option for the next run, for the rtl check,
which pairs registers by name.

Sign-off's slack check alone
----------------------------

``signoff run --only slack`` on r22's final database, with the mode
constraints of ``d235c1c`` (the corrected exception), 860 s:

.. code-block:: text

   OPEN  slack        55 of 60 items passed, 860 s
         fail setup/func/SS: -0.042448 ns (at least 0), u_fabric.u_fab_remote.u_atomic.x1_subtract$_DFFE_PP_/QN to u_fabric.u_fab_remote.u_atomic.result[67]$_DFFE_PP_/D; 281 of 74750 endpoints miss, by 3.834 ns in all
         fail hold/func/FF: -0.014613 ns (at least 0), u_link.u_iq_rptr_sync0.chain[8]$_SDFF_PP0_/QN to u_iq_hdr1.storage[19][63]$_DFFE_PP_/SI; 57 of 74266 endpoints miss, by 0.2606 ns in all
         fail hold/shift/FF: -0.014613 ns (at least 0), same endpoint; 38 of 42144 endpoints miss, by 0.1977 ns in all
         (setup/capture/SS and hold/capture/FF as in func)

It agrees with the flow's final report to the picosecond. The shift hold
at the ports, which r22's flow did not repair, does not show among the
misses: the 38 shift endpoints are chain hops like the worst one, a
synchronizer's last flop feeding the next scan flop's SI.

Own checks on the final netlist
-------------------------------

``make check-slvt`` gives 7.6% (pass). The three simulation checks ran on
``6_final.v`` one or two at a time, beside the layout and sign-off runs of
other work, and took 3 min 0 s, 1 min 48 s and 10 min 40 s:

.. code-block:: text

   occ_pulses: compile 22 s, simulation 158 s
   occ_pulses: pass, 14 checks on .../6_final.v
   four_state: compile 21 s, simulation 87 s
   four_state: pass, 4 checks on .../6_final.v
   scan_shift: 16 chains over 35234 scan flops, 1154 to 3112 long
   scan_shift: 64296 of 170606 cells reach scan_out, 38101 D and ENA pins tied unknown
   DONE 16 checks, 0 failed
   scan_shift: compile 10 s, simulation 628 s
   scan_shift: pass, 16 chains on .../6_final.v

The first run of ``make check-scan`` was stopped at 20 minutes. Run to
its end as it stood at ``b0116e9``, it passed 16 of 16 chains in 28 min
(compile 18 s, simulation 1661 s over 6,416 shifts). The time went into
simulation. Icarus woke a process of the bench's flop model at each clock
edge of each scan flop, and the whole netlist's logic followed every shift
although no D pin is taken with ``scan_en`` at 1. The flop model is now a
table (1139 s on the whole netlist), and only the cells that reach
``scan_out`` are simulated, with the D pins of scan flops and the ENA pins
of clock gates tied unknown. A flop or clock gate whose SE is not 1 then
fails its chain, which the whole netlist did not always show: two new
self-test cases, a flop with SE low whose D is its SI net and a clock gate
with SE low and ENA high, passed the earlier check. Verilator was tried on
the same netlist and was set aside: it wrote about 270 C++ files around a
30 MB header, and each compiler job took about 5 GB beside the layout runs
on a 47 GB machine. Its two states would also lose the unknown ties.

The shift count is twice the longest chain plus 192, and chain 14 sets it.
Chain 14 holds 3,112 flops and chain 13 only 1,272, against 2,191 or
2,192 for the other fabric chains. Of chain 14's flops only its last is
one that reset sets, so the fabric's placement order ends in 3,111 flops
without such a flop. The stitch must end every chain on one, and it cuts
chain 13 before chain 14's only candidate. A tester shifts each pattern
through 3,112 flops where 2,192 would do.

Whole sign-off run
------------------

``signoff run --record`` on r22's final database, with the constraints of
``d235c1c`` (the corrected exception), ran in 2 h 20 min at six threads in
the next session. It gives SIGNOFF OPEN with 22 checks passed, crossings
among them (r21's stale register names are gone).

.. list-table::
   :header-rows: 1

   * - Check
     - r21 whole run
     - r22 whole run
   * - slack, setup at SS
     - -69.0 ps, 4 endpoints
     - -42.4 ps, 281 endpoints, 3.834 ns in all (``u_atomic.x1_subtract``
       to ``u_atomic.result[67]``)
   * - slack, hold at FF
     - met (+6.1 ps)
     - -14.6 ps at 57 endpoints in ``func`` and ``capture``, 38 in
       ``shift`` (``u_link.u_iq_rptr_sync0.chain[8]`` to
       ``u_iq_hdr1.storage[19][63]/SI``)
   * - electrical, slew over 320 ps
     - 266 pins at SS, 149 at TT, 201 at FF
     - 147 at SS (leaf clock gates' ENA, 343 ps), 18 at TT, 77 at FF
       (``_163541_/C``, 352 ps)
   * - electrical, port buffers
     - 4 ports
     - the same 4 ports (``scan_in[15]``, ``scan_out[5:7]``)
   * - clocks, register clock-pin slew at TT
     - 83.4 ps at 61 pins
     - 64.0 ps at 15 pins (against 60)
   * - rtl
     - 11,851 registers unproved
     - 11,923 of 35,539 registers and 56 macro inputs unproved
   * - power (workload)
     - 105.2 mW
     - 115.2 mW

The leaf gates' ENA slew is the enable net that the gate cloning shares
among up to 25 gates. The tree stage of the next run repairs slew before
timing (``b0116e9``). The x1_subtract path runs through a buffer with 55
loads whose farthest wire adds about 200 ps. The scan-in hold misses are
single hops from a synchronizer's last flop into storage flops on another
leaf of the link tree.

Routed ECO on r22
-----------------

The full ECO (``ECO_TIMING=1``) was run on a copy of r22's routed database.
Its edits met timing at extracted parasitics: 7 port buffers, 14 repair
buffers, 35 resized cells for setup (-42.45 to +0.52 ps) and 73 hold
buffers (-14.61 to +2.06 ps), 287 nets to route. Its detailed route,
however, started with track assignment over all 1,703,077 guides, so it
was a full detailed route (29 GB at four threads in its first round), and
it was stopped. The default ECO is now threshold-voltage swaps, which keep
every wire (``f9b438c``). On r22 it made 146 swaps and took setup from
-42.45 to -28.23 ps and the total from -3.83 to -0.52 ns. Hold is
unchanged, since a swap to a faster flavour cannot mend it. The swap
session also showed two tool traps. In a flow session the global router's
callback crashes any master swap (signal 11 in ``addDirtyNet``) unless the
router is in incremental mode, and that mode removes the wires of the
swapped cells' nets (355 nets) even when it is never ended. The swaps are
therefore chosen in one session and made in a bare one.

Not done in this run: ``make check-clocks`` on the final netlist.
