r11: first clock trees on the clock-gated netlist (stopped in repair)
=====================================================================

Built on commit ``74b5d31`` (RTL as ``f445fee``) with six threads: the
flow through placement with scan chains, then our clock-tree hooks. The
first attempt on this netlist built trees only on the three controller
outputs, because the tree builder grows trees only on the nets given to
``-clk_nets``, so the 428 nets behind inferred clock gates would have
been left unbuffered. ``flow/cts.tcl`` now adds every gated net (any ICG
but the SRAM and controller gates) to that list.

Insertion and spread at the clock pins before timing repair, from
``flow/clock_report.tcl`` (slow corner unless marked):

.. code-block:: text

   CTS: 10 SRAM clock gates taken off the tree
   CTS: 428 gated clock nets added to the tree roots
   group                pins  slow_min  slow_max slow_mean    spread  fast_max
   clk_fab flops       18573     324.7     443.9     393.1     119.2     253.2
   clk_fab macros         20     403.6     601.9     501.9     198.3     323.9
   clk_lnk flops       14393     315.0     412.6     356.1      97.6     225.5
   clk_lnk macros         18     450.8     619.1     509.6     168.4     324.7
   clk_ring flops       1160     201.5     216.1     209.5      14.7     113.1
   worst slack max -212.67
   worst slack min -147.96
   tns max -161956.05

Against the targets (skew 80 ps and insertion 350 ps in each fast domain,
about 280 ps planned in ``func``):

- The spread at the flops is 98 ps (``clk_lnk``) and 119 ps (``clk_fab``).
  The gated branches are built as trees of their own under each ICG and
  are not balanced against the free branches.
- Insertion reaches 413 and 444 ps, and the SRAM clock pins come 100 to
  200 ps after the flops.
- The worst setup endpoints are ICG enable pins (``ENA``): a gate sits
  near the root, so its enable must arrive a tree depth earlier than the
  flops' data.

Timing repair (setup, then hold at the fast corner) was still running at
the end of the session, so there is no repaired tree, no routing and no
figure from after repair. The next attempt needs balanced gated branches
(the ICGs placed as the last stage before their flops, or trees grown
from the port with the gates traversed) and a shorter trunk from the
controllers.
