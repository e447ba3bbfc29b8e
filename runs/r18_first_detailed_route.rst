r18: SRAM gates up the tree, top-edge pins on M5, first routed GDS
==================================================================

Run r18 is ``make global-route NUM_CORES=12`` at commit ``c072c9e``, from
the floorplan on (synthesis unchanged): the notch's upper-edge pins on M5
only and every port inside the die (``cd9073f``, ``21902f9``), placement's
buffers taken off the ``clk_scan`` wire (``75f9a87``), and the SRAM clock
gates moved up the tree (``a52fbf9``). A first start at ``c80fbb2`` was
stopped three minutes into the tree stage to add the SRAM step. Stage
times: floorplan 71 s, global placement 546 s, placement with its repair
233 s, trees 1095 s, global routing 2547 s.

Trees
-----

.. code-block:: text

   CTS: 3 buffers taken off the clk_scan wire: input1427 place23128 place23127
   CTS: clk_scan feed to lnk, 200 um, 5 repeaters
   CTS: clk_scan feed to fab, 204 um, 5 repeaters
   CTS: 438 clock gates become 2815 leaf gates, 1092 cells removed
   CTS: 11 wide tree nets split by 13 driver copies
   CTS: u_outq.u_rclk_gate.u_icg up 2 levels, macro pins 427.2 -> 354.7 ps, flops 292.6 to 392.5 ps
   CTS: u_rob1.u_rclk_gate.u_icg up 2 levels, macro pins 392.7 -> 335.8 ps, flops 290.9 to 390.5 ps
   CTS: SRAM gates moved up 8 tree levels in all
   CTS: after repair
   group                pins  slow_min  slow_max slow_mean    spread  fast_max
   clk_fab flops       18573     291.0     394.3     321.4     103.3     239.1
   clk_fab macros         20     323.2     357.6     337.6      34.4     195.3
   clk_lnk flops       14393     293.3     395.8     317.3     102.6     238.7
   clk_lnk macros         18     324.4     354.7     342.6      30.3     204.4
   clk_ring flops       1160     220.5     235.3     226.4      14.8     125.6
   worst slack max -0.81
   worst slack min -34.18
   [INFO RSZ-0032] Inserted 1346 hold buffers.

The SRAM step did what it was for: the macro pins now lie inside their
domain's flop window (r17: 40 to 60 ps behind the latest link flop). But
this placement's trees have late tails of their own, and both domains
span about 103 ps (slow corner, placement estimate). Per flop, the bulk
lies between 290 and 340 ps; a few hundred flops in each domain reach
360 to 395 ps. Tracing the late leaf buffers up their trees
(``leaf_stats.tcl``, ``chain_up.tcl`` in a scratch session on the tree
database):

.. code-block:: text

   clkbuf_leaf_114_clk_lnk_tree_regs   BUFx16f  (272,121) in 367.1 slew  50.7  net ..._part1_net  loads 9 bbox  52x24
   clkbuf_7_127__f_clk_lnk_tree_part1  BUFx24   (237,126) in 307.7 slew 196.3  net clknet_5_31_0  loads 9 bbox 101x55
   clkbuf_5_31_0_clk_lnk_tree          BUFx16f  (148,89)  in 217.8 slew  25.6
   clkbuf_leaf_124_clk_fab_tree_regs   BUFx16f  (4,41)    in 358.1 slew 174.3  net clknet_7_0__leaf  loads 3 bbox 74x97
   clkbuf_7_0__f_clk_fab_tree          BUFx24   (78,136)  in 265.1 slew  69.2

Both tails come from nets of the second tree's last levels that span
about 100 um: one where a driver copy of the wide-net split
(``flow/cts_split.tcl``) hangs 90 um from the net's driver and so widens
the net above it, and one that the split leaves whole (three loads over
74 x 97 um). At the estimate's 19 ohm/um such a net has 170 to 200 ps of
slew. Three scratch sessions of the second tree tried other settings and
none was taken: splitting more (parts of 40 um half-perimeter or 12
loads; 134 nets split, latest fabric flop 410 ps, worse), splitting at
50 um or 16 loads (no change), and the builder's own sink clustering in
the second tree (size 12, 40 um: on r16's first tree the fabric span fell
to 67 ps but its insertion rose by 50 ps; on r18's the link span was
99 ps). The fix that the trace points to, buffering the long last-level
nets where they branch, is not written yet.

Global routing
--------------

.. code-block:: text

   M2             1105365        439162           39.73%             0 /  0 /  0
   M3             1641831        688897           41.96%             0 /  0 /  0
   M4             1262662        340341           26.95%             0 /  0 /  0
   M5             1260807        198867           15.77%             0 /  0 /  0
   M6              854107        142398           16.67%             0 /  0 /  0
   M7              862639          8408            0.97%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1344818 um
   [INFO RSZ-0032] Inserted 1882 hold buffers.
   group                pins  slow_min  slow_max slow_mean    spread  fast_max
   clk_fab flops       18573     302.8     413.2     334.8     110.4     253.4
   clk_fab macros         20     333.0     376.6     349.5      43.6     207.6
   clk_lnk flops       14393     303.3     408.2     329.1     104.9     247.3
   clk_lnk macros         18     337.5     373.8     357.2      36.3     219.0
   worst slack max -7.26
   worst slack min 9.28
   tns max -19.51

Our skew and insertion check on the global-route database after the pin
script (``make check-clocks``, placement estimate of the wires):

.. code-block:: text

   mode     corner  clk_lnk skew / insertion   clk_fab skew / insertion
   func     slow     93.7 / 362.6 ps           96.4 / 362.5 ps
   capture  slow     93.7 / 411.8 ps           96.4 / 411.4 ps
   shift    slow     93.7 / 535.0 ps           96.4 / 534.4 ps
   func     fast     86.8 / 261.4 ps           86.9 / 260.6 ps
   capture  fast     86.8 / 286.0 ps           86.9 / 284.7 ps
   shift    fast     86.8 / 382.1 ps           86.9 / 380.8 ps

The macro pins are inside the flop window in every mode (link macros 298
to 326 ps against flops of 269 to 363 ps, func, slow). The shift trees
of the two domains now match (535 and 534 ps, against 702 and 949 ps in
r17): with placement's buffers off the ``clk_scan`` wire the feeds to
the two controllers are equal. Skew and insertion still miss, from the
late tails traced above.

The picture (``runs/r18_global_route.png``) is the global-route database
after the pin script.

.. image:: r18_global_route.png

Detailed routing
----------------

First attempt, ``make route NUM_CORES=8``: in the first round DRT-0255
came in all 35 routing windows along the die's top edge, each on an M7
pin (``tgt_araddr[9]`` in the window from x = 0 to 3.99 um, up to
``ini_wdata[154]`` at 271.32 um); no M5 pin and no notch pin failed. The
run was stopped at 40% of the round, since the flow stops on DRT-0255 at
its end.

Commit ``cd3ebdb`` puts all top-edge pins, and ``clk_fab``, on M5.
``flow/eco_pins.tcl`` placed the ports of this run's global-route
database again by that ``pins.tcl`` (2,137 ports, 706 changed layer, none
moved along its edge), found pin access and routed globally again: no
overflow (26.08% usage), no antenna violation, setup -23.0 ps and hold
+24.0 ps on the new routes (both corners, global-route parasitics).
Timing repair was not repeated.

Second attempt, the flow's ``do-5_2_route`` at nine threads on that
database: no DRT-0255 through 90% of the first round, then the kernel
ended it for want of memory (peak 49.0 GB; the machine has 47 GB and had
no swap). A 24 GB swap file was added to the machine (outside the
repository), and the third attempt ran at eight threads. It routed the
block with no violation left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52537.    (round 0)
   [INFO DRT-0199]   Number of violations = 6314.     (round 1)
   [INFO DRT-0199]   Number of violations = 4175.     (round 2)
   [INFO DRT-0199]   Number of violations = 134.      (round 3)
   [INFO DRT-0199]   Number of violations = 4.        (round 4)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1058744 um.
   Total number of vias = 1640137.
   Elapsed time: 1:48:01[h:]min:sec. CPU time: user 45459.60 sys 1760.54 (728%). Peak memory: 48167736KB.

It shared the machine with a CI rehearsal for its first 45 minutes.

ECO stage and finish
--------------------

The flow's filler step and then the ECO stage (``flow/eco.tcl``) ran on
the routed database: 18 floating dummy loads removed and 32 fillers
placed in their sites. The finish stage's final report first stopped on
the notch's system-reserved obstructions (ODB-1111), which it tries to
delete before writing the DEF; ``233939e`` keeps them, and the report and
the GDS merge then finished (``6_final.odb``, ``6_final.gds``). These
steps ran by hand through the flow's own targets (``do-5_3_fillcell``,
the ECO script, ``do-6_1_fill`` to ``do-gds``), since the database came
from the pin script and not from ``make``.

The flow's final report (extracted parasitics, both corners in one
session, so a sign-off figure only where sign-off says so):

.. code-block:: text

   u_fabric.u_outq_write.wdata_q[250]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1242.37 1291.89  -49.51 (VIOLATED)
   u_link.u_rx_parse.stage0[2][34]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1109.98 1133.41  -23.43 (VIOLATED)
   group                pins  slow_min  slow_max slow_mean    spread  fast_max
   clk_fab flops       18573     281.0     382.9     313.5     101.9     233.5
   clk_fab macros         20     312.4     349.7     326.7      37.4     191.0
   clk_lnk flops       14393     287.5     390.6     313.9     103.1     236.4
   clk_lnk macros         18     323.9     358.3     343.0      34.5     209.6
   worst slack max -49.51
   worst slack min -3.57
   tns max -3465.42
   Worstcase IR drop: 7.12e-03 V    Percentage drop  : 1.13 %
   Worstcase IR drop: 6.49e-03 V    Percentage drop  : 1.03 %

Timing repair was not repeated after the pin script's global route
(-23 ps there), and none ran after detailed routing: the -49.5 ps at the
fabric's SRAM write-data registers is for a post-route repair stage.

.. image:: r18_final.png

Whole sign-off run
------------------

``signoff run signoff/seamark_tl.toml -j 5 --record`` at commit
``4a550b6`` with the working copy of ``constraints/shift.sdc`` that
``122ebb9`` commits (the shift-mode exception at scan flops' D pins
between the ring and the fast domains; the run's effective constraints
hold it, and the exceptions check names its two lines as false paths
inside one clock that need the project's proof, which
``make check-scan-select`` gives). Database, GDS and netlists are those
of this run. It took 2 h 4 min, sharing the machine with the flow of
run r19. The tool's lines:

.. code-block:: text

   N/A    frozen       the configuration freezes nothing
   PASS   lock         2 of 2 items passed, 0 s
   N/A    rebuilt      no [[rebuilt]] view is listed
   N/A    antenna      the kit has no antenna rules
   PASS   size         2 of 2 items passed, 61 s
   PASS   placement    4 of 4 items passed, 62 s
   PASS   structure    7 of 7 items passed, 78 s
   PASS   grid         7 of 7 items passed, 99 s
   PASS   design       14 of 14 items passed, 112 s
   PASS   equiv        6 of 6 items passed, 295 s
   PASS   crossings    15 of 15 items passed, 403 s
   PASS   bench        18 of 18 items passed, 551 s
   PASS   lvs          7 of 7 items passed, 567 s
   PASS   coverage     3 of 3 items passed, 734 s
   PASS   macros       11 of 11 items passed, 1096 s
   PASS   power        5 of 5 items passed, 1208 s
   PASS   parasitics   3 of 3 items passed, 1433 s
   OPEN   electrical   9 of 19 items passed, 1434 s
   OPEN   slack        50 of 60 items passed, 1442 s
   PASS   corners      14 of 14 items passed, 1442 s
   OPEN   ir           0 of 2 items passed, 1513 s
   PASS   gatesim      24 of 24 items passed, 1609 s
   FAIL   drc          3 of 4 items passed, 3027 s
   OPEN   rtl          3 of 6 items passed, 3113 s
   PASS   mutants      2 of 2 items passed, 3336 s
   PASS   routing      6 of 6 items passed, 5099 s
   PASS   exceptions   3 of 3 items passed, 7460 s
   OPEN   clocks       15 of 27 items passed, 7460 s
   FAIL   constrained  26 of 27 items passed, 7462 s
   FAIL   sdc          32 of 33 items passed, 7463 s
   N/A    levels       no macro is a hardened block with a gds and no netlist
   OPEN   goals        1 of 4 items passed, 0 s
   N/A    faults       no [[fault]] is listed for this run
   FAIL   record       0 of 1 items passed, 0 s
   SIGNOFF FAIL seamark_tl (not signed off): 19 passed; failed: drc, sdc, constrained, record; open: rtl, ir, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

drc, sdc, constrained and record failed only on their pending rows, under
which nothing failed (DRC on 149 of the die's 744 windows, 90,850 markers
in the 18 rules that stock blocks break too, which the check does not
judge); the rows are removed, so these four pass on this database. Every
other miss stands in ``signoff/pending`` with its figure. The figures went
to ``runs/signoff.csv``.

Worst paths of each mode (slow corner for setup, the worst corner for
hold):

.. code-block:: text

   setup/func/SS     -49.5 ps  u_oq_hdr0.wbin[2] to u_fabric.u_outq_write.wdata_q[250]; 171 of 72,456 endpoints, 3.47 ns in all
   setup/capture/SS  -49.5 ps  same path; 178 endpoints, 3.51 ns in all
   hold/func/FF       -3.6 ps  u_iq_hdr1.storage[15][44] to u_iq_hdr1.storage[22][44]/SI; 5 endpoints
   hold/capture/FF    -3.6 ps  same path; 5 endpoints
   hold/shift/SS    -125.9 ps  scan_in[7] to u_fabric.u_axi_target.err_total[5]/SI; 33 endpoints (114 at FF)
   output_hold/shift/SS  -74.1 ps  u_ring.out_data[3] to ring_out_data[3]; 66 of 1,013 endpoints
   shift setup: met

The setup path loses 228 ps in one cell: a buffer of placement's repair
drives 92 loads spread over the fabric side, and the farthest load sits
behind about 180 ps of wire. The shift hold misses sit at scan ports: the
tester's budget counts from the mean ``clk_scan`` arrival (445 ps at SS),
so a chain head clocked late (``scan_in[7]``) and the ring's outputs,
whose tree is clocked at 284 ps on average against 487 ps for the link and
fabric registers, miss hold. The clocks check's misses: both raw clock
ports drive the controllers' five registers with no tree between, the
link port registers spread 70.6 ps about their mean at SS (against
44.4 ps), and 6 clock pins have 66.8 ps of slew at TT (against 60).

The rtl check's work folder explains its failure: flat synthesis merges
equal registers bit by bit (the asynchronous FIFOs' Gray and binary top
bits, the packetizer's ``s1_cls`` and ``fill_cls``, constant header bits);
the check finds no partner for them and starts its proof from states in
which the merged pair differs, which the design never reaches. Each unit
passes the check alone. A trial synthesis that keeps flops apart until
mapping cut the misses on the synthesized netlist from 18,927 to 13,874
registers, still a failure; it was not adopted.

IR drop: the same analysis, run by hand on r18's tree database with the
grid rebuilt, gave 2.21% and 1.84% with M8 and M9 straps of 2 um every
10 um, and 2.16% and 1.87% with 1.8 um every 10 um (against 3.87% and
3.65% with the grid of this run, reproduced exactly by the same script).
``flow/pdn.tcl`` takes the 1.8 um straps in run r19.

Sign-off checks tried on earlier databases
------------------------------------------

With no routed database yet, some of sign-off's checks were run ahead, each
with its own ``--out``, on a copy of the configuration whose ``files.odb``
named another database (the copy is not committed). These are trials: the
verdict of record needs the final database.

On r17's global-route database (``394471a``):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 829 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 92 s
   FAIL  structure    3 of 6 items passed, 47 s
           fail constant_output: 39 constant outputs not listed under [[allow]] ...
           fail unread_input: 6 unread inputs not listed under [[allow]] ...
           fail undriven: 17 undriven nets and pins not listed under [[allow]] what = "undriven": clkload1471.A, ...
   FAIL  crossings    8 of 15 items passed, 220 s
           fail unlisted/func: 119 crossings with no [[crossing]] entry: u_ack_fifo.rbin[4] (clk_fab) to u_ack_fifo.u_rptr_sync.chain[4] (clk_lnk), ...
   FAIL  rtl          3 of 6 items passed, 1552 s
           fail outputs: 2 of 1036 outputs differ from the RTL: lnk_tx_tc[0], lnk_tx_tc[1]
           fail registers: 18971 of 35444 registers' next states differ from the RTL: u_fabric.u_outq_write.out0[0], ...
           fail macros: 56 of 2754 macro inputs differ from the RTL: u_rob1.gen_deep.gen_col[3].u_macro/wdata_in[59], ...

What followed:

- The 39 constant outputs are the initiator's fixed burst fields (low
  address bits, length, size, burst type, the read IDs' low bits) and the
  low bit of ``tgt_rresp``; the 6 unread inputs are ID bits that the
  initiator never sets. Both lists are now under ``[[allow]]`` with their
  reasons (``1672ed8``).
- The 17 undriven pins are dummy loads of the first tree whose nets lost
  their drivers when the later tree sessions removed buffers. The new ECO
  stage (``flow/eco.tcl``) removes such cells and fills their sites; on
  that database it found and removed the same 17.
- The crossing entries named RTL signals, not the netlist's registers.
  They now name the registers, with the Gray pointers' top bits (shared
  with the binary pointers), and the clock controllers' raw-reset flops
  have an ``other`` entry with its reason. A second trial passed 15 of
  16 crossing items and structure but for the 17 dummy loads; the 16th
  was the ``scan_in`` entry, which matched nothing and is gone
  (``b50eb08``).
- The rtl check fails the same way on the synthesized database
  (``1_synth.odb``: 18,927 of 35,451 registers, 1,670 s) and on the placed
  one (``3_place.odb``: 19,066 of 35,441), so the cause is not in the back end. Its points file lists 10,401
  registers without a partner and 8,526 that differ, mostly registers
  behind the clock gates that synthesis infers (FIFO storage, skid
  buffers, the packetizer's beat registers), the two ``lnk_tx_tc``
  outputs, and 89 netlist flops without names of the RTL
  (``_225461_``...). The testbench passes on the same netlists (gatesim)
  and equiv proves the final netlist equal to the synthesized one. The
  cause is not found yet.

The CI rehearsal of ``b50eb08`` (``.ci/run`` with an empty HOME, beside
detailed routing) passed: design, bench (18 of 18), coverage, mutants,
the placement flow, the floorplan check and early sign-off.

Sign-off on the routed database
-------------------------------

``signoff run signoff/seamark_tl.toml --only GROUP -j 3`` for the groups
layout, decks, timing and logic and for gatesim, each with its own
``--out``, side by side on ``6_final.odb`` and ``6_final.gds`` at
``233939e``. The pending list still named these checks as having no
database, so each check that passed shows as FAIL with its one failing
item ``pending/*: nothing fails under the pending row``; every other item
passed, and those rows are gone:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 26 s      (the pending row alone; note: the kit has no antenna rules)
   FAIL  placement    4 of 5 items passed, 67 s      (the pending row alone)
   FAIL  grid         7 of 8 items passed, 104 s     (the pending row alone)
   FAIL  macros       11 of 12 items passed, 120 s   (the pending row alone)
   FAIL  lvs          7 of 8 items passed, 264 s     (the pending row alone; metal and vias traced, no device extracted)
   PASS  size         2 of 2 items passed, 42 s
   FAIL  structure    7 of 8 items passed, 47 s      (the pending row alone; 39 constant outputs and 6 unread inputs listed)
   FAIL  equiv        6 of 7 items passed, 98 s      (the pending row alone)
   FAIL  crossings    15 of 16 items passed, 194 s   (the pending row alone)
   FAIL  gatesim      24 of 25 items passed, 800 s   (the pending row alone: the bench on the synthesized and final netlists)

Then, from the layout and timing groups:

.. code-block:: text

   FAIL  power        5 of 6 items passed, 1086 s    (the pending row alone; IR drop below)
           fail drop/VDD: 3.8703 % (at most 3), 27.1 mV at clkbuf_7_119__f_clk_lnk_tree (155.79, 135.27)
           fail drop/VSS: 3.6556 % (at most 3), 25.6 mV at u_outq.gen_shallow.gen_col[1].u_macro (212.134, 160.8)
   FAIL  parasitics   3 of 4 items passed, 891 s     (the pending row alone)
   OPEN  electrical   9 of 19 items passed, 892 s
           fail slew/func/SS: 352 pins over; worst u_occ_fab.u_test_mux/A1 0.5628 ns (at most 0.32), ...
           fail port_buffers: 11 ports meet logic with no buffer or pad between: clk_fab, clk_lnk, scan_in[10], ...
   FAIL  corners      14 of 15 items passed, 898 s   (the pending row alone)
   OPEN  slack        50 of 60 items passed, 899 s
           fail setup/func/SS: -0.049514 ns, u_oq_hdr0.wbin[2]$_SDFF_PP0_/QN to u_fabric.u_outq_write.wdata_q[250]$_DFFE_PP_/D; 171 of 72456 endpoints miss, by 3.472 ns in all
           fail hold/func/FF: -0.00357 ns, u_iq_hdr1.storage[15][44]$_DFFE_PP_/QN to u_iq_hdr1.storage[22][44]$_DFFE_PP_/SI; 5 ...
           fail hold/shift/SS: -0.19956 ns, u_ring.shadow[249]$_SDFFE_PN0P_/QN to u_link.u_credit.limit[249]$_DFFE_PP_/D; 418 ...
           fail output_hold/shift/SS: -0.074122 ns, u_ring.out_data[3]$_DFF_P_/QN to ring_out_data[3]; 66 of 1013 endpoints miss
           (the same at TT and FF in shift; setup and hold in capture as in func)

The worst setup path runs from the outbound header FIFO's write pointer
to the SRAM write-data register; the shift-mode hold misses are the
ring's shadow registers into the link's credit limits, paths that are
asynchronous in function and one clock (``clk_scan``) in shift, and
need hold buffers or a shift-mode exception with its proof.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1399 s
   FAIL  routing      6 of 7 items passed, 1609 s    (the pending row alone)
   figures: die_area_um2=69891 core_area_um2=67605 cell_area_um2=24953 wire_length_um=1.0587e+06 power_mw=103.95
   OPEN  rtl          3 of 6 items passed, 1440 s
           fail outputs: 2 of 1036 outputs differ from the RTL: lnk_tx_tc[0], lnk_tx_tc[1]
           fail registers: 18873 of 35450 registers' next states differ from the RTL: ...
           fail macros: 56 of 2754 macro inputs differ from the RTL: ...

DRC, clocks, sdc, constrained and exceptions were still running when
this state landed; their results are not recorded. No whole sign-off
run has been made, so runs/signoff.csv has no record yet.

Our own checks on the final netlist and database:

.. code-block:: text

   cell_share: 154607 standard cells, 10765 SLVT (7.0%), 45980 LVT, 97862 RVT; ...
   cell_share: pass, SLVT share 7.0% is within 35%
   occ_pulses: pass, 14 checks on build/flow/results/asap7/seamark_tl/base/6_final.v
   four_state: FAIL 4 of 4 checks failed on build/flow/results/asap7/seamark_tl/base/6_final.v
   FAIL all resets: control outputs unknown in 1926 of 1926 samples
   INFO all resets: scan_out unknown in every sample

The four-state check fails on ``scan_out`` alone, the only output unknown
outside its qualifier: some chains end on data flops without reset
(chain 14 on ``u_fabric.u_fab_remote.u_initiator.u_w.head[19]``), and
the check, written before scan, counts ``scan_out`` as a control output. It stays a
listed miss. The scan shift check (``make check-scan``) on the final
netlist was still simulating when this state landed; its result is not
recorded.
