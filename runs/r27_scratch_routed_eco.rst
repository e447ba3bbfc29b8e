r27: routed ECO in a scratch copy, and make against r25
======================================================

Run r27 takes run r25's route stage (``341ce49``) through the ECO stage of
``135dd30`` with the routed ECO on, and the finish stage, all by ``make
finish`` in a copy of r25's flow folder. It tries the two fixes that r26
left open, both of which need routing: a buffer for the clock-gate
test-enable net over its slew limit, and leaf clock gates moved to their
registers for the clock-pin slew at TT. The same session checks how far
``make`` from main rebuilds r25.

make against r25
----------------

Up to ``ee69184`` the tree stage put the ``clk_scan`` feeds on a rule at
the layers' own widths, which no run had used, so ``make`` from main
would have built a new tree and route instead of r25's. ``499c841`` puts
r25's rule back (the ECO stage's first session sets the widths legal, as
in r26), and with it main's inputs hash to r25's stage stamps from
synthesis to detailed route: ``make route`` on a folder holding only r25's
stamps reports every stage up to date.

A clean clone of ``499c841`` then ran ``make global-route`` from an empty
build folder at four threads (2 h 14 min beside other runs: synthesis 229 s, placement 813 s, trees 2,697 s, global route 4,318 s). Each
database, written as DEF, was compared with r25's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Against r25
   * - synthesis netlist
     - the same but for the source paths in its attributes
   * - ``3_place.odb``
     - the same DEF
   * - ``4_cts.odb``
     - the same cells and places; three enable nets list their pins in
       another order
   * - ``5_1_grt.odb``
     - the same 180 hold buffers in the same places and masters, numbered
       in another order, and the three nets above; setup -4.54 ps, hold
       +14.66 ps and 26.93% usage as in r25

So ``make`` rebuilds r25 to global route up to the names of its hold
buffers. Detailed routing from it (2 h 25 min and 48.9 GB in r25) was not
run, and whether the renamed buffers change its result is not known.

From r25's route stage, main's ECO and finish stages (routed ECO off, as
at ``b5333d7``) ran again as run r28, by ``make finish`` in a copy of r25's
flow folder (ECO 1,172 s, finish 1,194 s). r28 is r26 again:

.. code-block:: text

   6_final.def   the same as r26's (written from each 6_final.odb)
   6_final.v     the same bytes as r26's
   6_final.gds   the same records as r26's but for the dates in BGNLIB and BGNSTR
   worst slack max -4.17   worst slack min 3.87   (final report, as r26)

So the delivered database r26 is what ``make`` gives from main, given
r25's route stage, and ``make`` rebuilds that stage to global route.

The routed ECO in a scratch copy
--------------------------------

The routed ECO's detailed route on the database itself held 32 GB at a
tenth of its first round on r25 (r26 record). ``eco_route.tcl`` now routes
in a scratch copy of the edited database in which every net that keeps its
wires is held as special wires: each shape is read back from the database
(segments by ``dbWire getShape``, vias at their points, patches from the
wire's data), its guides cleared (the router stopped on their pins with
DRT-0218) and the earlier route's 30,339 access points removed (the
router's last step crashed on them in ``dbITerm::setAccessPoint``). The
new routes go to ``eco_routes.txt`` and ``eco_route_apply.tcl`` writes
them on the edited database. Held nets named in the violations of an
attempt are freed and routed in the next.

.. code-block:: text

   ECO: 5 leaf clock gates moved to their registers
   [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO: 27 nets to route again
   ECO: 169363 nets held as special wires (3463928 shapes)
   ECO: 2 held nets named in the violations, freed in the next attempt: _001096_ net21821
   ECO: 169361 nets held as special wires (3463754 shapes)
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 29 new routes put on the edited database, 2 of them in place of old wires
   eco: 3297 s

Each attempt took about 11 minutes, five of them to hold the nets, and
peaked at 15.0 GB; the first ended with two M2 shorts against held nets
that could not move. A test on r26's database (20 nets stripped of their
wires) had routed clean in about three minutes at 10.5 GB.

The leaf gates moved were those whose registers' clock pins saw more
than 60 ps at SS and whose registers' centre lay over 10 um away:

.. code-block:: text

   ECO: leaf gate _230124__leaf5 (12 registers, 67.6 ps at the slow corner) moved 29.0 um ...
   ECO: leaf gate _230126__leaf5 (12 registers, 73.9 ps at the slow corner) moved 28.0 um ...
   ECO: leaf gate _230148__leaf6 (15 registers, 60.4 ps at the slow corner) moved 25.7 um ...
   ECO: leaf gate _230148__leaf5 (12 registers, 63.0 ps at the slow corner) moved 14.2 um ...
   ECO: leaf gate _230150__leaf5 (15 registers, 62.4 ps at the slow corner) moved 17.5 um ...

Final report and what went wrong
--------------------------------

.. code-block:: text

   _230126__leaf7/ENA (ICGx5_ASAP7_75t_SL) 1233.63 1273.11  -39.47 (VIOLATED)
   _230126__leaf8/ENA (ICGx5_ASAP7_75t_SL) 1233.54 1272.98  -39.44 (VIOLATED)
   u_fabric.u_fab_remote.u_initiator.u_aw.head[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1249.46 1256.55   -7.08 (VIOLATED)
   worst slack max -39.47
   worst slack min 5.64

* Setup: the enables of ``_230126__leaf7`` and ``leaf8`` miss by 39.5 ps
  at SS after their neighbour ``_230126__leaf5`` moved. The repair session
  reads extracted parasitics for every net and then sees the nets it
  changes through wire-load models only (EST-0027), so its setup repair
  found nothing to mend. From ``281fb04`` the threshold swaps run after
  the routed ECO, on the extracted wires of its database: on r27's ECO
  database the swap session made 11 swaps and ended its repair at
  +5.06 ps (run r27b below).
* Slew at the clock-gate test enables: repair_design buffered the net,
  but on r27's ECO database the swap session still read 58 SE pins over
  320 ps, at up to 382.7 ps. The buffer was placed on wire-load figures,
  which do not see the 35 um of wire to the far cluster.
* LVS: in the whole sign-off run, three shorts and 49 missing wires:

  .. code-block:: text

     FAIL  lvs          5 of 7 items passed, 866 s
             fail gds/wires: 49 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 23.805 um, on M2 at 108.876 24.795 um, ... and 44 more
             fail shorts: 3 shorts: _011258_ to clknet_leaf_164_clk_fab_tree, the inside of _230148__leaf6 to u_fabric.u_fab_remote.atom_ar_line[5], _018837_ to clknet_leaf_69_clk_fab_tree

  Two shorts join a new route (the moved gates' clock nets) to a held
  net, which the scratch copy should have kept it from; one puts a moved
  gate's own metal on a held net's wire, since legalization does not look
  at the wires already under a cell.
* DRC: 43,526 markers in seven rules that stock blocks do not break,
  39,446 of them V1.M2.EN.2 (M2's end-cap over a V1) all over the block:

  .. code-block:: text

     FAIL  drc          2 of 9 items passed, 2395 s
             fail rule/M2.S.6: 600 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
             fail rule/M3.S.6: 3447 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
             fail rule/V1.M2.EN.2: 39446 of 'enclosure of V1 by M2 on one side : 5nm' ...
             fail rule/V1.S.3: 30 of 'Min. corner-to-corner spacing between two V1 instances ...' ...

  The cause lies in the database, not in the 29 new routes: the repair
  session's parasitic extraction orders every wire (paths from junctions,
  with their end extensions rewritten, as in ``( 23805 * 0 )``), and that
  session writes the edited database, so every net of r27's final
  database carries ordered wires, which r26's does not. The 49 missing
  wires lie away from the changed nets too. The threshold swap session
  extracts as well but writes nothing: its swaps are made on the cleaned
  database in a session of its own, which is why r26 kept its wires
  clean. The held shapes of the scratch copy came from the same ordered
  wires, which may explain the two shorts against held nets; we have not
  traced them.

The routed ECO went back off by default (``b5333d7``). Holding nets in a
scratch copy solves the memory. What it needs next: a repair session that
reads parasitics extracted in another session, or makes its edits as a
list applied to the unextracted database as the swaps are, so that no
ordered wire is written; the nets whose wires lie under a moved or new
cell freed and routed again; the held shapes checked against the
database; and buffers for wide nets placed at their loads' clusters on
real wire figures rather than wire-load models.

Sign-off on r27, and r27b
-------------------------

The whole sign-off run on r27 (``signoff run --record -j 8`` from a
worktree at ``135dd30``, its output not recorded in ``runs/signoff.csv``,
since r27 is not delivered) gave, by the time this record was written:

.. code-block:: text

   PASS  size structure design bench placement equiv coverage grid gatesim
         mutants power crossings macros ir parasitics corners
   FAIL  lvs          5 of 7 items passed      (above)
   FAIL  drc          2 of 9 items passed      (above)
   OPEN  rtl          4 of 6 items passed      (the tool: row; the same 4,261 registers as r25 and r26)
   OPEN  electrical   10 of 19 items passed    slew at SE pins: 56 pins at SS (368.4 ps), 54 at TT, 58 at FF
   FAIL  slack        58 of 60 items passed    setup/func/SS and capture/SS: -39.47 ps at _230126__leaf7/ENA, 8 endpoints

The clocks check, the run's longest (1 h 47 min in r26's), and the checks
after it (routing, sdc, constrained, exceptions, goals and the rest) had
not reported after 2 h 20 min, beside the other runs of the session, and
the run was stopped so that the session could end between runs. So
whether the leaf gate moves mend the clock-pin slew at TT is not known.

Run r27b is r27's ECO database put through the swap session again, as
the reordered ECO stage of ``281fb04`` would (11 setup swaps and one slew
driver), then the finish stage by hand, and ``signoff run --only
slack,electrical``:

.. code-block:: text

   PASS  slack        60 of 60 items passed     setup_slack_ns=0.000534 hold_slack_ns=0.005636
   OPEN  electrical   10 of 19 items passed     39 pins at SS (354.9 ps), 42 at TT, 58 at FF

So the swaps after the routed ECO mend the setup that the leaf gate moves
cost, and the test-enable net stays over its limit. r27b keeps r27's
ordered wires, so its DRC and LVS are r27's.

.. image:: r27_floorplan.png
   :alt: r27 routed block, cells coloured by unit

The picture (``make picture`` on r27's final database, 168,036 cells)
shows r25's floorplan; the five moved gates are too small to see.
``make views views-check`` on r27's database passed as well (a scratch
folder; r27 is not delivered).

Our own checks on r27's final netlist and database pass but one:
``check-occ`` (14 of 14), ``check-x`` (4 of 4), ``check-scan`` (16
chains), ``check-scan-select``, ``check-slvt`` (7.1%) and
``check-floorplan``; ``make check-clocks`` with sign-off's parasitics reads
r26's figures (``func`` 312.5 and 313.7 ps, ``shift`` 416.0 and 426.8 ps
at SS, which fails as before).
