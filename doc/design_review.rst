Design review
=============

The plan was reviewed against the statement of work before any RTL was written, by working
concrete cases through it. Each row gives the failing case, its severity, the fix now in the plan
and the test or run that covers it. A second round of cases, read from the plan and the
requirements, follows in the same form.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An idle bank gets sets to row A bit 3 and bit 4 on consecutive cycles. Bit 4 merges into the
       entry at the edge where that entry issues with its old mask, so bit 4 is never written.
     - serious
     - The entry chosen for issue counts as issued. A same-row set then merges into the pending
       write data instead (Bank engine, rules 1 and 2).
     - Bank engine Murphi model; bench run ``rowstorm``
   * - R2
     - Read A at t, write A at t+2, and alternation also puts read B at t+2 on the single port.
     - serious
     - A write goes exactly two cycles after its read and has priority, otherwise a read issues.
     - RTL assertion in ``bank_engine``; bank engine Murphi model; bench run ``rowstorm``
   * - R3
     - cos 0 = sin(0x4000) mirrors to table index 256, which wraps to 0 or overflows to -1.0, so
       every Rz(0) is wrong.
     - serious
     - Mirror with the ones' complement of the offset and saturate at 0x7FFF.
     - Bench run ``rowstorm`` against the reference model
   * - R4
     - A hop of one register with a registered ready runs at half rate, about 2.1 sets a cycle for
       an x-aligned box.
     - serious
     - Every hop between a partition and the spine uses credits with buffers that cover the loop.
     - Lane Murphi model; bench runs ``rowstorm`` (x-aligned box, 8-pose timing) and ``workload``
   * - R5
     - ``result_ready`` low for one cycle reaches the partitions a cycle late, and rows already
       cleared are lost. A partition that finishes early sends rows with no partner.
     - serious
     - All four drains start in one cycle, and a partition reads a row only against a credit for a
       free slot in ``drain_merge``.
     - Bench runs ``rowstorm`` and ``config``
   * - R6
     - The throughput figure left out the drain. 32-pose edges that make 3.4 while sets flow give
       3.31 end to end.
     - serious
     - The figure is end to end, drains included. The figure while sets flow and the 8-pose figure
       are reported without a target.
     - Bench run ``workload``
   * - R7
     - A core reset after acknowledge clears acknowledge and read data before the ``reg_clk`` side
       samples them. A ``reg_rst_n`` while a write waits clears address and data before the core
       sees the request fall, so reset data are written.
     - serious
     - The core copies the request when the synchronized request rises and works from the copy.
       Acknowledge and read data hold through a core reset until the request falls.
     - Bench runs ``regreset``, ``edgereset`` and ``resets``
   * - R8
     - ``rst_n`` falls just before an edge with ``edge_valid`` and ``edge_ready`` high. The planner
       counts a transfer while the capture flops reset.
     - serious
     - ``edge_ready`` is cleared one cycle before the logic behind it, and the interface
       specification names the edge at which reset takes hold.
     - Bench run ``edgereset``
   * - R9
     - Against an ideal outside clock, a result register clocked at 480 ps gives
       480 + 86 + 360 = 926 ps against 882 ps required.
     - serious
     - Port delays count from the mean clock arrival at the port registers, which sit within
       30 ps of that mean.
     - Port timing at SS and FF on the routed top (not run yet)
   * - R10
     - M6 and M8 are both horizontal, so M8 straps miss the mirrored north partitions' M6 pins.
     - serious
     - M7 vertical straps over the partitions and spine join the partitions' M6 pins to the M8 mesh.
     - Supply check of the top after the grid is built (not run yet)
   * - R11
     - Sixteen chains a partition overflow 400 flops at a queue depth of 16.
     - minor at depth 8
     - The chain count follows the flop count at the chosen depth, with 10% headroom.
     - Floorplan and scan check script
   * - R12
     - 21,000 x 0.11 x 1.2 is 2,772 um2, not the 3,300 um2 that the area estimate gave.
     - minor
     - The estimate is restated from flop and logic counts, and the outline is set from the
       first placement.
     - First placement's area report

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Reset synchronizers with an asynchronous clear drop their outputs at any time, so flops with
       synchronous reset enter reset on different edges. ``edge_ready`` can miss the edge at which
       ``edge_input`` resets, and a record is lost.
     - serious
     - Both edges of each reset pass through two plain flops, and every synchronous reset is driven
       from the last one (``reset_sync``).
     - Bench run ``edgereset``; four-state reset simulation
   * - S2
     - The partition registers the crossbar's registered ready once more, so a third set is sent
       while the two-entry skid buffer refuses it, and a lost marker stops the edge.
     - serious
     - Credits on every hop, with buffers of four entries that cover the registered round trip.
       No stage is added to the set's path.
     - Lane Murphi model; bench run ``workload``
   * - S3
     - A write waits for idle, ``reg_rst_n`` is pulsed, the host raises a new request, and the old
       copy is performed and acknowledges the new request.
     - serious
     - A waiting copy is cancelled when the synchronized request falls, and acknowledge is given
       only to a request that has stayed high since its copy was taken.
     - Bench runs ``regreset`` and ``resets``
   * - S4
     - A configuration write during continuous traffic waits for idle forever and blocks status
       reads with it.
     - serious
     - A configuration write while busy is acknowledged at once, has no effect and sets
       ``ERROR[0]``. ``STATUS`` can always be read.
     - Bench run ``config``
   * - S5
     - The top's drop limit must cover the partitions' current in M7 to M9, but the top's macro
       power lists only its own three SRAMs.
     - serious
     - Each partition instance is loaded at the top with its own sign-off run's power, which is
       the sign-off tool's default for a hardened block.
     - Static IR of the top (not run yet)

Faults found in layout
----------------------

These were found by the flow runs, not by a review of the plan, and changed the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan puts the 168 chain ports on the north edge over the north partitions. Their nets
       left 4,007 overflowing cells in the top's global route, and 2,722 once each port's buffer
       stood straight below it in the spine, all over the north partitions.
     - serious
     - The chain ports stand at the two ends of the spine beside the streams, each on the side of
       the partition whose chains it serves.
     - Top global route; floorplan check ``pins``
   * - L2
     - The partition's M5 pins lie on its own tracks, and the copies mirrored in x bring them half
       a pitch off the top's M5 tracks, where four pins had no access point (DRT-0073).
     - serious
     - The mirrored copies stand 12 nm further west (a channel of 11.976 um), and the
       partition's clock pin is centred on its track.
     - Top detailed route
