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
