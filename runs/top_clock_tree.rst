Top clock tree
==============

The top's clock tree is built by ``flow/voxelizer/clock.tcl`` before the tree builder runs. The
clock enters on M7 at the southwest corner and runs 123 um north over the SW partition without
a buffer, the only way in. Five BUFx16f buffers carry it east along the strip between the south
partitions and the spine SRAMs and north to the die centre. There a BUFx16f drives the two arms
of an H, each ending in a BUFx6f beside one partition's clock pin, and the root of the spine's
register tree. The tree builder builds only below that root (``clk_spine``), below the transform
broadcast's clock gate and on ``reg_clk``.

First run
---------

The first run skipped the spine entirely:

::

    [WARNING CTS-0105] Net "clk_spine" already has clock buffer clk_spine. Skipping...

The tree builder takes a net whose driver is a buffer marked as a timing buffer for a tree it
has built already. The script no longer marks its buffers, and the second run built the tree:
6,818 sinks at a depth of 6 to 7, 94 on ``reg_clk`` and 256 behind the gate. It also hung the
three SRAMs on ``reg_clk`` leaves, since the leaf search did not ask for the SRAM's own clock;
it now does.

Arrivals after the tree
-----------------------

With estimated wires at SS (partition views from the second partition route):

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival (ps)
   * - first trunk buffer input, after 123 um of M7 from the port
     - 57 to 65
   * - centre buffer output
     - 221 to 251
   * - partition clock pins
     - 280 to 322
   * - spine root output
     - 253 to 289
   * - spine registers
     - 441 to 667

The partition adds 220 to 300 ps inside (extracted), so its registers see about 500 to 620 ps,
near the spine's. Two faults remain, and both are open:

- The trunk costs 220 ps to the centre, about 25 ps a stage at SS. Two BUFx24 stages over the
  same 300 um would save about 75 ps.
- The spine tree itself spreads 227 ps, in eight BUFx24 levels of 30 to 40 ps each, and its
  latest registers (``u_drain_merge``, east end) pass the 595 ps insertion limit.

Setup repair after the tree ended at -105.6 ps (223 endpoints, the worst ``edge_ready`` in the
edge input) and hold repair used 1,190 buffers. The route that follows uses this tree as it is.

Clock tree 2
------------

Reading the worst paths of the first tree with the port budgets counted from the spine's mean
arrival showed that most top setup misses were port paths of registers far from that mean, and
that the spine tree's spread came from its depth. We measured each change with the tree alone
(no repair), estimated wires at SS and the partition views of route 3, first on the placed top
of route 3 and then on the trial placement with the new floorplan:

.. list-table::
   :header-rows: 1

   * - Tree
     - Placement
     - Partition pins (ps)
     - Spine registers, 1st to 99th percentile (ps)
     - Slowest leaf (ps)
   * - five BUFx16f trunk stages, stock clustering (clock tree 1)
     - route 3
     - 317 to 322
     - 441 to 667 (all)
     - not read
   * - two BUFx24 trunk stages, stock clustering
     - route 3
     - 298 to 302
     - 491 to 625
     - not read
   * - the same, clusters of 30 within 60 um, ``-balance_levels``
     - route 3
     - 298 to 302
     - 485 to 595
     - not read
   * - clusters of 40 within 80 um, buffers 80 um apart
     - route 3
     - 298 to 302
     - 476 to 567
     - not read
   * - the same with ``-balance_levels``
     - route 3
     - 298 to 302
     - 476 to 567 (unchanged)
     - not read
   * - clusters of 40 within 80 um, buffers 80 um apart
     - trial
     - 302
     - 475 to 612
     - 70
   * - clusters of 30 within 40 um, buffers 80 um apart
     - trial
     - 302
     - 477 to 575
     - 62
   * - clusters of 40 within 50 um, buffers 100 um apart (taken)
     - trial
     - 302
     - 480 to 570
     - 60

A trial placement with clusters of 80 um went through the post-tree steps and showed why large
clusters hurt: one leaf, ``clkbuf_leaf_23_clk_spine_regs``, drove 40 registers over 49 um and
took 136 ps at SS and 142 ps at FF, since its delay was the wire's. Its registers were the edge
input's skid registers, so the edge ports missed setup by 97 ps after hold repair had padded them
against that late clock.

The trunk stage after the turn north still takes 71 ps with estimated wires, because the tree's
wires are estimated as M5 while the trunk is routed on M7.

The broadcast registers behind their clock gate get their own tree, which the tree builder does
not balance with the rest. ``flow/lib/gated_balance.tcl`` now adds delay buffers at the gate
output until the gated registers meet the free registers' mean arrival. In the trial, two
buffers took the 244 gated registers from a mean of 482.8 ps to 512.3 ps, against 518.8 ps for
the other 6,473.

With these, setup repair after the tree of the trial ended at -98.7 ps on 4 endpoints (the worst
``edge_ready``), and hold repair used 1,132 buffers, mostly on chain links.

Clock tree 3
------------

Route 4's tree (clock tree 2, the settings above) ended at -98.5 ps setup on 23 endpoints after
repair. The worst, ``edge_valid`` to ``edge_ready``, had two causes. The path itself ran through
the queue counter's adder (the top placement record), and its capture register was 80 ps earlier
than the mean arrival that the port delays count from (444 ps against 524 ps at SS), because its
leaf hangs on a short branch of the tree.

The balancing step now also delays every leaf whose registers see the clock more than half a
buffer's delay before the mean, in two passes. Clock tree 3 is commit df26a40 (edge-input
change, BUFx4f port buffers, leaf balancing) run from synthesis through the tree with the
route-3 partition views, since the route-4 views were not written when it started:

::

    gated_balance: pass 1, 6717 registers at 479.1 to 590.1 ps, mean 518.7 ps
    gated_balance: pass 2, 6717 registers at 506.4 to 591.7 ps, mean 524.8 ps
    gated_balance: 6717 registers now at 515.9 to 591.7 ps, mean 528.4 ps, 124 delay buffers in all

.. list-table::
   :header-rows: 1

   * - After the tree's repair, estimated wires
     - Clock tree 2 (route 4)
     - Clock tree 3
   * - Setup at SS
     - -98.5 ps, 23 endpoints
     - +0.5 ps, none
   * - Hold in the flow
     - +8.0 ps
     - -6.9 ps, TNS -29.3 ps
   * - Spine registers
     - not read
     - 515.9 to 591.7 ps

The latest registers are not moved, so the spread that is left (76 ps) is the tree's late tail.
Clock tree 3 is not routed.
