Design review
=============

The plan was reviewed against the statement of work before any RTL was written, by working
concrete cases through it. Each row gives the failing case, its severity, the fix now in the plan
and the test or run that covers it. Later rounds, read from the plan as it was revised, follow in
the same form.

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
       15 ps of the published insertion.
     - Sign-off's port skew on route 6 after its ECO: 0 of the port registers over, at SS, TT and
       FF; the 15 ps window is C1 and T2 below
   * - R10
     - M6 and M8 are both horizontal, so M8 straps miss the mirrored north partitions' M6 pins.
     - serious
     - M7 vertical straps over the partitions and spine join the partitions' M6 pins to the M8 mesh.
     - Sign-off's grid check (every supply net connected) on route 6 and route 7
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
     - Sign-off IR check on route 6 (42.6 mW a partition, 211.5 mW in all, VDD 4.61%, which made
       the grid of G1 to G6) and on route 7

Third round
-----------

Cases read from the plan as revised at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan gave the top 12 chains, but the built top has 6,711 ``clk`` flops, more than 12
       chains of 400 can hold.
     - wrong for the design as built
     - 19 ``clk`` chains and one ``reg_clk`` chain, 84 scan ports (Physical design, Scan).
     - Floorplan and scan check; scan flush of 84 chains and 23,972 flops (route 6)
   * - T2
     - Sign-off times the ports from the mean arrival of the top's own registers, but neighbours
       balance to the die-wide mean, about 32 ps later on route 6, so the real ``edge_*`` setup
       is that much shorter and ``result_*`` hold at FF loses the same.
     - serious
     - One window: every ``edge_*`` and ``result_*`` port register within 15 ps of the published
       insertion. Flat timing times the ports from the figure itself, at SS and FF, and the ECO
       publishes its own.
     - ``make clock-skew`` (figure and window, SS and FF) and ``make flat-timing``. All 1,063
       port registers of the stock top lie inside the window at SS and FF in ``make signoff``
       at 45228a3.
   * - T3
     - Denser M7 straps over a partition put an upper neighbour over its M6 wires that the
       partition's own extraction does not see, mirrored in the north copies.
     - serious
     - The strap pattern is symmetric about each partition's centre lines, and M7 over a
       partition carries no top signal but the clock trunk (blockage before global routing).
     - ``make context-extraction`` at commit 6de2584: the straps add 1.6% to the partition's M6
       nets and move one setup endpoint by 5.8 ps (it has 294 ps of slack), so flat timing takes
       each copy's SPEF with the straps; hold at FF improves by up to 1.3 ps
   * - T4
     - Eighteen AOI and OAI functions exist only at xp33, so the ECO could swap such an instance
       only for two cells, which the frozen logic check rejects.
     - serious, avoided
     - The stock flow bars every xp33 cell, and the ECO's ban is a dont_use mark.
     - Banned-instance count (``flow/kit/kit.mk``): no xp33 instance on either stock database
   * - T5
     - A grid sized to 2.0% reaches about 2.01% once the ECO's heavier wires add 4% to the
       logic's power, and a frozen database takes no more straps.
     - serious
     - The top grid is budgeted to 1.8% and the partition kept under 0.9% at stock.
     - Top IR estimate and sign-off IR (Physical design, Power grid). The partition's sign-off
       run in ``make signoff`` at a0a542c read 0.69%.

Review of the grid redesign
---------------------------

The grid built at the floorplan was reviewed from the requirements and the plan alone, with a
small resistor model of the VDD net and hand checks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Sign-off feeds each partition pin's current at its midpoint, so the crossings on the
       partition's centre line carry most of it, and a budget that spreads it over every crossing
       reads about three times too low.
     - serious
     - The budget takes the midpoint load. A strap of each net stands 0.6 um from the centre
       line. Wider partition M6 pins (2 um pins gave 0.70% in the model) need the partition
       rebuilt and are open.
     - IR estimate with layers made ideal in turn (Physical design, Power grid)
   * - G2
     - A symmetric pattern with an even strap count leaves no strap on the centre line, where
       all four copies' midpoints lie: 5.0 mV through 4 um of M6 against 0.87 mV.
     - serious
     - A VSS and a VDD strap 0.6 um either side of the line in every copy, with V6 arrays of
       21 cuts on every pin they cross.
     - IR estimate of the four copies (within 1.0 mV of each other)
   * - G3
     - No 40 um bump grid lines up alike with all four centre lines, and the north 34 um of the
       die had no pad row.
     - serious
     - Pad columns every 40 um on the die's centre line, VDD and VSS alternating every 20 um up
       each column, nine VDD rows from 11.18 um: each copy's centre line is 12.45 um from a
       column, and both channels have a column of each rail.
     - ``make bump-feeds-check``; sign-off IR with the generated feed points
   * - G4
     - A pad feeds only straps of its own net beneath it, so an M9 pitch not phased to the pads
       leaves pads with no feed at all.
     - wrong as written
     - M9 at 5 um a net, phased so every pad covers three straps of its net. The feed point
       script fails on a pad that covers none.
     - ``make bump-feeds-check`` and its fault target
   * - G5
     - The plan puts the scan ports on the north edge on M7, so 168 wires cross the north
       partitions on M7, which the rule of T3 forbids.
     - wrong as written
     - The chain ports already stand at the spine's ends (L1), and M7 over the partitions is
       blocked for signals but the clock trunk's corridor.
     - Top global and detailed route of route 7
   * - G6
     - The budget had no figure for the top's own cells and SRAMs.
     - minor
     - The budget takes the top's cells and SRAMs from route 6's sign-off power report, each SRAM
       with its added macro power.
     - Sign-off power of route 7 against route 6's

Review of the clock reference
-----------------------------

The published insertion and the 15 ps window were reviewed from the requirements and the plan
alone. Latency ratios and delays that neither gives were assumed where a case needed them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The figure exists only at SS, yet ports are timed against it at FF too: against a 480 ps
       figure, port registers at 288 ps at FF read ``result_*`` hold at -174 ps, a false fail, and
       hide real ``edge_*`` misses.
     - serious
     - The figure is published at SS and at FF, each measured flat, and each corner's ports are
       timed from its own figure and held to the window.
     - ``make clock-skew`` and ``make flat-timing`` at SS and FF
   * - C2
     - Taken from the partition's timing view, the partition's latency includes the clock
       driver's 25 ps, which puts the port registers 18 ps off the figure.
     - minor
     - The top balances to the partition's own sign-off latency (262 ps at SS on route 4), and
       the views are written from an SDC without a driving cell.
     - ``make clock-skew`` window on the routed top
   * - C3
     - The figure's derate is not stated: 504, 456 or 480 ps at SS, a spread wider than the window.
     - wrong as written
     - The figure is the mean arrival without derate. Insertion and skew keep the late derate.
     - ``scripts/clock_reference.tcl``
   * - C4
     - After the ECO a port register may sit 30 ps from a neighbour still balanced to the stock
       figure.
     - minor
     - The ECO publishes its own figure, and the integration notes ask the neighbours to balance
       to the ECO's. Timing against the stock figure is not done.
     - Flat timing of the ECO top from its own figure (``make own-checks-eco``), setup +21.9 ps
       at SS and hold +10.1 ps at FF in ``make signoff`` at 11b88ca
   * - C5
     - ``reg_clk`` registers, at about 100 ps, would drag the mean and the skew.
     - wrong as written
     - The figure, insertion and skew count ``clk`` registers only, SRAM clock pins apart.
     - ``make clock-skew`` (registers counted in its report)
   * - C6
     - Only one figure is published, but the register port is timed against ``reg_clk``.
     - minor
     - The integration notes give the ``reg_clk`` reference as sign-off's mean at the register
       port's registers.
     - Sign-off port skew on ``reg_clk``
   * - C7
     - "Insertion under 595 ps" does not say mean or latest arrival.
     - wrong as written
     - Insertion is the latest ``clk`` register arrival, flat at SS with the late derate, at most
       580 ps at stock and 595 ps after the ECO. The mean is the published figure.
     - ``make clock-skew``
   * - C8
     - No hold-side port delays are stated, so the window's effect at FF cannot be checked.
     - minor
     - The limits give 0 ps on the hold side of every stream port, which the SDC carries and the
       integration notes state.
     - Sign-off hold at FF on the port paths; flat timing at FF

Fourth round: release 1.1
-------------------------

Cases read from release 1.1's plan, which made the reserved-bit flag a functional ECO on the
kit-update top. The flag is now part of the RTL, and the functional ECO's own targets run only at
commit 7f1d825. Cases that held: a core reset around an acceptance, the first cycles after
reset while ``edge_ready`` is low, the chain lengths with two more flops, the 410 ps port budget
into the new flop, the read crossing (``core_rdata[2]`` is already a listed crossing), IR drop and
utilization.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan gave the new level no synthesized netlist of the patched RTL. Equivalence against
       the stock synthesis would find two unmatched registers and a new next state of
       ``core_rdata[2]``, and the patched bench fails on the 1.0 netlist (a record with bit 250 set
       reads ``ERROR`` = 0x4 on the ECO and 0x0 on 1.0).
     - serious
     - The patched copy is synthesized by the stock script (``func-eco-synth``). That netlist is the
       level's equivalence reference and a gate-level bench netlist, and the level's design list
       names the patched sources.
     - Equivalence and gate-level simulation of ``voxelizer_func_eco`` (``make signoff`` at
       7f1d825)
   * - F2
     - ``error[2]`` set only inside a register access. The existing bits change only while a
       request is performed, and the edge flop is a one-cycle pulse, so a bad record taken with no
       register access in flight would never set the flag.
     - wrong as written
     - ``error[2]`` is set whenever the edge flop is high, cleared by a 1 written, the set winning.
     - Bench runs ``reserved`` (no register traffic around the record) and ``flagsweep`` (a clear
       at the edge of the set and at the next); mutant ``set_in_access`` of ``func-eco-mutant``
       (``make signoff`` at 7f1d825)
   * - F3
     - The kit-update top ends with fill, so new cells can go only where fillers are removed, and
       the frozen placement item fails on each removed instance.
     - minor
     - Fill under the new cells is removed and the gaps filled again after routing. The frozen
       placement item of the sign-off command does not count fill, so only the two gates that the
       new cone of ``core_rdata[2]`` leaves dead are listed under ``except``, with that reason.
     - Frozen placement item of ``voxelizer_func_eco``; ``func-eco-diff`` (fill removed and placed
       again, by name), both in ``make signoff`` at 7f1d825
   * - F4
     - The checkout's specification would describe release 1.1 alone, while the stock and
       kit-update levels are still built and signed off from the same checkout with the reserved
       bits ignored.
     - minor
     - The RTL, bench and model carry the flag, and the interface specification describes it as
       part of the block.
     - Bench runs ``reserved``, ``flagsweep`` and ``flagreset`` in the sign-off runs of
       ``voxelizer`` and ``voxelizer_eco``
   * - F5
     - The hand-off views change. The 11 reserved inputs reach a register for the first time, so
       the views gain input checks at the 410 ps budget, and the insertion figure is measured again.
     - minor
     - The integration notes list the new checks and the release's published insertion.
     - Hand-off check of the release 1.1 views (``handoff-func-eco`` in ``make signoff`` at
       7f1d825)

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

Fault in the released RTL
-------------------------

Releases 1.0 and 1.1 keep this fault and are withdrawn for it. The RTL holds the mend.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A configuration write made while ``busy`` is high is acknowledged at once with no effect
       and sets ``ERROR[0]``. A core reset that followed cleared ``ERROR[0]`` before the host
       could read it.
     - serious
     - A core reset alone keeps ``ERROR[0]``. ``register_core`` clears it only while ``rst_n``
       and the ``clk`` copy of ``reg_rst_n`` are both low, so both resets must be held low
       together for 25 ns or more, as at power-up (Voxelizer interface, Resets).
     - Bench runs ``rejectreset`` and ``rejectread``
