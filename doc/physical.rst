Physical design
===============

The voxelizer is built in two levels. Each of the four grid partitions is one hardened block,
``voxel_partition``, placed four times around the spine of the top, ``voxelizer``. The spine
holds the front end, the crossbar and the drain merge, and every wide bus crosses only one
partition edge. Both levels are built with OpenROAD-flow-scripts on ASAP7 from the project's own
Tcl, which finds macros, ports and flops by query. Every SRAM has a typical-only timing view, so
the timing figures here are estimates.

Partition
---------

Size
~~~~

We size the partition at the bank queue depth of 4 (Voxelizer plan, Bank engine) from its
synthesis and trial placement at commit d0d2fff:

- Synthesis gives 21,482 cells, 7,200 um2 with the five SRAMs (4,213 um2), and 4,294 flops.
- A trial placement on a 116.64 um core read 56.0% of cells, taps and macros, so the first
  placement holds about 7,620 um2.
- Clock tree, hold buffers and timing repair add about six points of utilization, as they did
  on the partition at depth 8.

We therefore place at about 52%, so that the end lands near 54% to 58%. 7,620 um2 at 52% is
14,650 um2, or 121.0 um square. We round to 448 rows of 0.27 um, so the core is 120.96 um square,
and add 1.08 um on every side for the pins, which makes the die 123.12 um square.

Macros
~~~~~~

The five SRAMs stand on the south edge, away from the ports, unrotated or mirrored about the y
axis. Every ``fakeram`` has all its pins on one long edge, so each faces the logic it serves:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Orientation
     - Place (lower left, um, core origin 1.08)
     - Pin edge faces
   * - template store (``fakeram_256x128``)
     - MY
     - 1.08, 1.116
     - east
   * - bank 0 (``fakeram_256x64``)
     - R0
     - west channel + 17.80
     - west
   * - bank 1
     - MY
     - abutting bank 0
     - east
   * - bank 2
     - R0
     - east core edge, bottom
     - west
   * - bank 3
     - R0
     - east core edge, on bank 2
     - west

Banks 0 and 1 stand back to back in the middle, so the two channels between facing pin edges
are equal: (120.96 - 4 x 16.72) / 2 = 27.04 um each, against the 8 um that hold buffers need.
Bank 3 sits on bank 2, and the template store takes the southwest corner, so every SRAM is
flush with a core edge. Rows are cut 2 um from every macro. A macro is placed with x on the
site grid and y on the 48 nm M4 track grid of its pins.

Pins
~~~~

All ports are on the north edge, which faces the spine in every copy. The clock pin is 1 um from
the northeast corner, which the four orientations turn towards the die centre. The other 507
ports lie on M5 in five groups, each kept in bus order, and each group takes a share of the
edge in proportion to its pin count, about 0.25 um a pin:

.. list-table::
   :header-rows: 1

   * - Group, from east to west
     - Ports
     - Pins
   * - crossbar
     - ``set_*``, ``lane_*``
     - 100
   * - transform broadcast
     - ``xform_*``
     - 258
   * - drain
     - ``drain_start``, ``sets_done``, ``row_*``, ``clear_done``
     - 69
   * - configuration
     - ``rst_n``, ``partition_id``, ``cfg_*``
     - 46
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34

Power grid
~~~~~~~~~~

- M1 and M2 rails on every row, 0.54 um pitch.
- M5 vertical straps 0.12 um wide and M6 horizontal straps 0.288 um wide, both at 5.4 um.
- The M6 straps are the block's supply pins. The top joins them with M7, which crosses them in
  every orientation.
- M5 straps pass over the SRAMs and drop vias onto their M4 rails.

The partition's share of the static drop is 1%, and it keeps under 0.9% at stock so that the
ECO's extra power stays within it. Its sign-off run in ``make signoff`` at a0a542c read 0.69%.

Signals are routed on M2 to M6 (``MAX_ROUTING_LAYER = M6``).

Top
---

Floorplan
~~~~~~~~~

The die follows from the partition and the spine:

- Width: two partitions and the channel between them, 2 x 123.12 + 11.988 = 258.228 um. The
  channel is 222 sites, the largest whole number under 12 um.
- Spine: the edge queue is 84 um tall, and it stands 6 um clear of the partitions below and
  above, so a pair of M5 straps passes on each side. That is 96 um, rounded up to 356 rows, or
  96.12 um.
- Height: 2 x 123.12 + 96.12 = 342.36 um.

.. list-table::
   :header-rows: 1

   * - Partition
     - ``partition_id``
     - Lower left (um)
     - Orientation
   * - SW
     - 0
     - 0, 0
     - R0
   * - SE
     - 1
     - 135.096, 0
     - MY
   * - NW
     - 2
     - 0, 219.24
     - MX
   * - NE
     - 3
     - 135.096, 219.24
     - R180

The floorplan script reads each partition's place from the ties on its ``partition_id`` pins.
Each clock pin then lies at the partition corner nearest the die centre. The partition's M5 pins
lie on its own M5 tracks, which a copy mirrored in x brings 12 nm off the top's, so the script
moves the SE and NE copies 12 nm west by the pins' measured offset. The channel is then
11.976 um, and every pin of every copy is on the top's grid.

The spine SRAMs stand 6 um above the south partitions, all mirrored so that their pins face
east: the edge queue at x = 12, behind the edge skid buffer, the sine table at x = 62, and the
transform buffer ending 12 um west of the centre. At 2 um from the partitions pdngen leaves a
rail strip that no strap reaches (PDN-0179), so they stand 6 um clear.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``edge_*``, ``rst_n``, ``scan_en``, ``test_mode``, chain ports of the SW and NW
       partitions and of the top's chains 64 to 73
     - west, within the spine
     - M4, M6
   * - ``result_*``, chain ports of the SE and NE partitions and of the top's chains 74 to 83
     - east, within the spine
     - M4, M6
   * - ``reg_*``
     - south, in the mouth of the channel (Chip integration, Pins)
     - M5
   * - ``clk``
     - south, 0.976 um from the southwest corner, on an M7 track
     - M7

Chain ports on the north edge would route over the north partitions and overflow global routing
there (Design review, Faults found in layout), so they stand at the ends of the spine beside the
streams. Each partition's chain pins are at the end of its port row nearest its outer die edge,
so they are a few um from the spine end on their side. The clock pin is placed by hand, since
``place_pins`` would also use M5, which the partition below it occupies.

Power grid
~~~~~~~~~~

The whole grid is built at the floorplan (``flow/voxelizer/pdn.tcl``), and nothing is added
after routing. Sign-off feeds each partition's current (60.9 mA at 42.6 mW) into the midpoints of
its 23 M6 supply pins, which all lie on the partition's vertical centre line, and feeds the grid
only at the bumps. The grid is shaped around those two facts.

- Rails on M1 and M2. M5 straps 0.12 um and M6 straps 0.288 um wide at 5.4 um in the spine and
  channels, and at 2.7 um over the three SRAMs, whose M4 rails take M5 vias. The SRAM grid keeps
  a 1 um halo, inside the rows' 2 um, so that the core's M5 straps still reach the first row
  beside each SRAM.
- M7 straps 0.544 um wide (the deck allows at most 0.64 um) in VSS and VDD pairs every 5.4 um.
  Over each partition the pairs come from a grid of the partition's own, and one pair stands
  0.6 um either side of the partition's vertical centre line, so the pattern is symmetric about
  that line in every copy. Each crossing with a partition M6 pin has a V6 array of 21 cuts
  (3 by 7 at a 78 by 80 nm pitch, for the deck's 45 nm cut spacing).
- M8 straps 1.0 um wide in pairs every 5.4 um, VSS and VDD 2 um apart (the deck wants 1 um
  between long M8 edges). Over the partitions they are phased so that each M6 pin of the upright
  and of the mirrored copies is at most 0.88 um of M7 away from an M8 strap of its net.
- M9 straps 1.5 um wide at 5 um a net, VDD and VSS 2.5 um apart, with the block's supply pins.
- Bumps, one VDD and one VSS in every 40 x 40 um cell, each 16 um pad covering three M9 straps
  of its net. The integration notes give their places as the chip's obligation (Chip
  integration, Power). The feed points are those straps under each pad, every 1.6 um
  (``scripts/bump_feeds.tcl``, listed in the sign-off configuration and compared with the
  floorplan's grid by ``make bump-feeds-check``).
- M7 over a partition's core carries no top signal. A routing blockage on M7 over each partition,
  with a 3 um corridor above the clock port, is placed before global routing
  (``flow/voxelizer/pre_grt.tcl``), since pdngen lays no strap under a blockage.

Current budget
^^^^^^^^^^^^^^

The budget takes route 6's sign-off power (211.5 mW, 302 mA a rail) on route 6's placement, with
the grid above in place of route 6's, and the drop comes from the project's estimate
(``make ir-estimate``, ``scripts/ir_grid.tcl``), which loads the grid the way the sign-off IR check
states its load: each cell at its sign-off power, each partition at its own sign-off power at its
M6 pins, the SRAMs with their added macro power, and current only at the feed points. On route 6's
own grid and feed points it reproduced sign-off's 32.3 mV exactly.

.. list-table::
   :header-rows: 1

   * - Item
     - Current
   * - Each rail
     - 302 mA: 4 x 60.9 mA in the partitions, 36.0 mA in the three SRAMs, 22.5 mA in the spine's
       cells
   * - A VDD bump (63)
     - 4.7 mA mean, 14.7 mA at most (the column 12.45 um east of the NE and SE centre lines)
   * - A VSS bump (56)
     - 5.0 mA mean, 16.4 mA at most
   * - A partition M6 pin
     - 2.65 mA, at its midpoint
   * - A V6 array on a centre-line pair
     - 2.0 mA (VDD), 2.5 mA (VSS) at most
   * - An M7 strap segment
     - 1.8 mA (VDD), 1.9 mA (VSS) at most
   * - A V7 array
     - 0.8 mA at most
   * - An M8 strap segment
     - 1.9 mA (VDD), 2.0 mA (VSS) at most
   * - A V8 array
     - 0.7 mA (VDD), 0.8 mA (VSS) at most
   * - An M9 strap segment
     - 2.7 mA (VDD), 2.6 mA (VSS) at most

The drop at the worst partition node is split by layer by making the layers above a level ideal
in turn (``IR_IDEAL``), from the top down:

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD, SW copy (mV)
     - VSS, NE copy (mV)
   * - Feed points, M9, V8 and M8
     - 4.2
     - 4.4
   * - M7 and V7
     - 1.1
     - 1.2
   * - V6 arrays
     - 0.8
     - 0.8
   * - Partition M6 pins
     - 1.9
     - 1.9
   * - Sum
     - 8.0 (1.14%)
     - 8.2 (1.17%)

The spine's worst cells read 5.5 mV (VDD, beside the sine table) and 6.1 mV (VSS, at the foot of
the north channel), almost all of it below M7. The 1.8% budget (12.6 mV) leaves 4.4 mV for the
ECO's 4% more power and its heavier wires.

The top's share of the static drop is 2%. Signals are routed on M2 to M7.

Clock tree
----------

``clk`` enters at the southwest corner and reaches the four partition clock pins, which lie
48.6 um from the centre. The budget at SS is 200 ps from the port to the centre, 60 ps from the
centre to a partition pin and 220 ps inside a partition, 480 ps in all against the 595 ps cap.
The top's own registers are balanced to the partitions' arrival. Clock wires are estimated as M5
(``set_wire_rc -clock -layer M5``), because the stock estimate is that of M2. After the tree,
the flow sets ``clock_tree_built`` and reads the block's SDC again, so that the port delays
count from the mean clock arrival, and only then repairs timing.

The trunk and the H are built by script (``flow/voxelizer/clock.tcl``). The clock runs north
without a buffer on M5 along x = 0.54 um, in the 1.08 um strip between the SW partition's west edge
and its core. It then passes two BUFx24 stages, one at the corner of the strip below the spine
SRAMs and one where the trunk turns north up the channel axis, to the centre. There one BUFx24
drives two equal arms, south and north, each ending in a BUFx6f beside the clock pins of one pair
of partitions, and the root of the spine's register tree. Each stage costs about 30 ps at SS
whatever it drives, so the trunk has two stages rather than five.

The tree builder builds only the spine's register tree, the gated broadcast branch and
``reg_clk``. Clusters of at most 25 registers within 30 um, with buffers at most 50 um apart,
keep the clock's wires short. A wire's delay is the same at SS and FF while a cell's is about
two thirds at FF, so a leaf behind long wires lies later on the published figure at FF than at
SS, and the port registers' window (below) holds only leaves whose spread plus that difference
is under 30 ps. After the tree, ``flow/lib/gated_balance.tcl`` delays the gated branch and then
every early leaf with buffers until their registers meet the mean arrival of all the clock's
registers. The figures of each step are in the top clock-tree record.

Before that balance, ``flow/lib/clock_reach.tcl`` first moves every register whose clock pin the
tree builder hung on a branch buffer's net, a net that also drives leaf buffers, onto the
nearest leaf buffer of that net, so that every register hangs on a leaf. The balance takes any
buffer that drives registers for a leaf: it would delay such a branch buffer and with it every
leaf below, and the window round's removal of those delay buffers leaves the branch's own
register one leaf buffer early. A net that drives registers and branch buffers but no
leaf is named in the step's log and left.

``flow/lib/clock_reach.tcl`` then gives far leaf buffers a branch buffer of their
own. The tree builder joins every leaf buffer of one sub-region of its H-tree to the
sub-region's branch point, however far it lies, and buffers by distance only between branch
points. A far leaf buffer can then see more than the 320 ps slew limit at its input, and its
registers come out late. Every leaf buffer more than 50 um from its branch buffer, the tree's
buffer spacing, therefore hangs on a BUFx24 of its own group (the far leaves within 50 um of the
farthest one left), placed at the group's centre, or halfway along the wire for a lone leaf. The
reach buffer takes its input from the branch buffer's own input net, so that its leaves lie as
many buffers deep as the branch's near leaves and the balance gives them delay buffers where
they are early. The H-tree's own branch nets keep the builder's rule.

A reach buffer at its group's centre still has the whole long wire from the branch buffer ahead
of it, and the slew at its input slows it. The clock round after routing (``round-top``, below)
therefore moves each reach buffer more than 80 um from its driver towards the midpoint of that
wire and legalizes it, as it moves delay buffers (``KIT_REACH_MOVE`` in
``flow/lib/eco_kit.tcl``). Each half then takes about a quarter of the whole wire's delay, and
the buffer's input slew falls with it. The rule reads the distance alone, so a round run again
on its own output may move a buffer again.

The tree builder's own macro tree would clock the SRAMs too far from their flops for hold repair
to close. The SRAM clock pins are therefore taken off before the tree, and each gets a buffer of
its own after it, fed from the input of the nearest ungated leaf of its own clock. Scan chains are
reordered by clock leaf after the tree. Every link of a scan chain still needs a hold buffer, so
the repair after the tree may add buffers up to 50% of the instances.

The top's port registers' window. The block publishes one insertion per corner (the mean clk
arrival over every register of the die, flat, without derate), and its edge and result port
registers must sit within 15 ps of it. The flow balances the spine's leaves to that mean on its
estimated clock wires, but on sign-off's extraction the two corners disagree, because the
spine's long clock wires keep their delay at FF while the partitions' cells, most of the figure,
are nearly twice as fast there. A threshold step on a leaf or its delay buffer moves it
about 5 to 8 ps at SS but under 2 ps at FF, and a fanout-one delay buffer is about 17 ps at SS
and 10 ps at FF, so flavour steps serve the early leaves and removing delay buffers the late ones
(``flow/lib/clock_window.tcl``, ``flow/lib/clock_window.py``, ``flow/lib/clock_window_apply.tcl``).
The stock flow takes the flavour steps after the top ECO (``window-top``). A leaf can also be
late because of the wire into its delay buffer, which neither a removal nor a flavour step
changes. The measurement therefore also writes each leaf's chain of fanout-one buffers with the
wire delay into each. The kit-update ECO removes the delay buffers ahead of late leaves before
its route. It moves the buffer at the end of the longest such wire (at least 15 ps at FF) above
each leaf still late at FF towards the wire's midpoint, legalizes it and routes its nets again
(``flow/lib/clock_moves.tcl``). It takes the flavour steps after the route.

Flavour steps cannot bring late leaves back at FF, so the stock pass runs the same clock round
after the window round (``round-top``): the removals and moves on sign-off's extraction, a repair
round on the stock kit, the flavour rounds and the setup mend. The removal takes a late leaf's own
delay buffer out as long as no port register of it ends early, even when the leaf stays late, and
first takes out the balance's delay buffers ahead of a branch buffer whose leaves are all late,
nearest the branch buffer first. The balance delays a branch buffer that drives registers itself
by what those registers need, and every leaf below it takes that delay. A branch buffer that
drives port registers itself is no leaf for a flavour step, since its step moves every leaf below
it.

Hold from the data input ports at FF. An input port's delays count from a reference register
that ``at_mean_arrival`` picks near the clock's mean arrival, and the flow's sessions do not pick
sign-off's, so a repair of the flow can read a data port's hold at FF as met where sign-off
misses it. After the clock round, and after the kit-update ECO, a session at FF alone reads
sign-off's extraction and the constraints that sign-off's FF run wrote out, and puts HB1xp67
delay cells ahead of the last cell input on each data port's own branch into every endpoint
under 10 ps of hold (``flow/lib/eco_port_hold.tcl``, ``porthold-top`` and ``porthold-kit-top``),
so that the edge input's enable from ``edge_valid``, which binds setup at SS into the same
registers, keeps its delay. Sign-off writes those constraints with times in ns, and this session
reads them in the kit's ps, so it takes the 8 ps hold uncertainty as 0.008 ps and reads every
hold slack 8 ps better than sign-off does: its 10 ps margin is about 2 ps in sign-off's terms.

Hold at SS after the clock moves. The last repair that sees hold at SS is the clock round's,
with both corners loaded on the block's own SDC. The round's flavour steps and setup swaps after
it are checked for hold at FF alone, and so is the port hold mend, while sign-off checks hold at
SS in both modes. So after the port hold mend, a session at SS alone for each sign-off mode reads
sign-off's extraction, the constraints that its SS run of that mode wrote out, with their
times read in ns and every clock's period checked to be above 100 ps, and the Liberty that run
read (sign-off's copies of the sequential views drop the clock gates' ``when`` on the clock arc,
without which a gate whose SE is held at 1 in shift mode passes no clock edge and leaves its
registers untimed), and puts HB1xp67
delay cells, one at a time and at most three an endpoint, ahead of the last cell input on the
worst hold path into every endpoint under 5 ps of hold at SS, or at the endpoint itself where no
other cell lies between the launching register and the endpoint (``flow/lib/eco_ss_hold.tcl``, in
``porthold-top`` and ``porthold-kit-top``). Setup binds at SS, so the same session judges it: a
cell that takes the worst setup path through it under 3 ps is taken out again and its endpoint is
listed as left, with its slack. The new wires are not extracted in the session; sign-off's run
judges the result.

Registers at the far end of a leaf. The tree builder clusters sinks by location, and it can leave
a register at the far end of a leaf's wire with more clock slew than the 60 ps limit at TT. The
top ECO (``flow/lib/eco_top.tcl``) therefore moves each register whose clock pin reads more than
50 ps at FF onto the leaf of the same tree whose driver lies nearest to it, within 20 um, and
mends hold on that register's own paths with delay cells ahead of the load pins that lead to the
endpoints within the 10 ps margin.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
   * - ``edge_*``
     - ``clk``
     - 410
     - 472
   * - ``result_*`` (5 fF load)
     - ``clk``
     - 360
     - 522
   * - ``reg_*``
     - ``reg_clk``
     - 2,500
     - 2,473
   * - ``scan_in``, ``scan_out`` (chains 0 to 82)
     - ``clk``
     - 364 (40%)
     - 518
   * - partition ports
     - ``clk``
     - 546 (60%)
     - 336 (40% less uncertainty)

Every port delay counts from the mean clock arrival at the registers (``at_mean_arrival``),
every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF unless stated.
The partition's timing views hold its input constraints as scalars taken with an ideal edge,
and no transition limit, so the top must keep the edges at the partition's pins near what its
closure counted. After synthesis the top's flow reads copies of the views with a 200 ps limit at
every input but the clock (``flow/lib/view_limits.py``), so that its repair holds them under it;
sign-off and the kit-update ECO read the views themselves.
``scan_en`` and ``test_mode`` carry no data in functional use, so their delay is 0 and the whole
period is left inside. The top's chain ports get 40% outside in functional mode, which leaves
the partitions' own 60% for the wires of the top, and chain 83 has the register port's budget.
In shift mode both clocks run at 100 MHz, every port has 3 ns outside and every output carries
10 fF.

The exceptions, each with its reason in the SDC:

- ``rst_n`` and ``reg_rst_n`` meet only their reset synchronizers in functional mode, so they
  have ``set_max_delay 900 -ignore_clock_latency`` and no hold check.
- Every path between ``clk`` and ``reg_clk`` ends at a two-flop synchronizer or at a copy
  register that the handshake holds, so it has the same 900 ps bound and no hold check.
- Functional mode holds ``scan_en`` and ``test_mode`` at 0, and shift mode at 1. The flow reads
  the functional SDC without these, so that ``scan_en`` gets a buffer tree and the shift paths
  get hold repair.

Uncertainty is 27 ps for setup and 8 ps for hold. Cells and nets are derated by 5% early and
late, and the SRAMs, which have a typical view only, by 10%.

Scan
----

Scan is added by the flow's own script. At the floorplan every ``DFFHQNx`` flop becomes the
``SDFHx`` flop of its drive and flavour, with ``SE`` on ``scan_en``. Both cells have ``QN``
only, so the data keep their polarity and the chains invert. ``DFFHQx4``, which has no scan
twin, is barred from synthesis. Synchronizer flops stay plain: a first stage is a flop whose
``D`` comes through buffers only from an asynchronous port or from a flop of the other clock,
and a second stage takes a first stage. After global placement, the flops of each clock are
taken in a serpentine over bands 5 um tall, and the serpentine is cut into equal chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
   * - partition
     - 16 on ``clk``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
   * - top
     - 19 on ``clk``
     - ``scan_in[82:64]``, ``scan_out[82:64]``
   * - top
     - 1 on ``reg_clk``
     - ``scan_in[83]``, ``scan_out[83]``

Each level's chain count follows its flop count with 10% headroom under the limit of 400 flops a
chain (Design review, R11). The chain lengths are in the integration notes (Chip integration,
Scan).

Flow
----

``flow/flow.mk`` drives ORFS from the project root, with every result under ``build/flow``, and
``flow/kit/kit.mk`` runs the kit-update ECO. ``make signoff`` runs the steps from
``finish-partition`` on, in the order of ``scripts/make_signoff.sh``.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``synth-partition``, ``floorplan-partition``, ``place-partition``
     - the partition's stages
   * - ``abstract-partition``
     - the partition's LEF and its slow and fast Liberty views, each in its own session
   * - ``synth-top``, ``floorplan-top``, ``place-top``
     - the top's stages, with the partition as a hardened block
   * - ``early-partition``, ``early-top``
     - ``signoff run --early`` on the placed partition and on the top's netlist
   * - ``check-floorplan-partition``, ``check-floorplan-top``
     - ``scripts/check_floorplan.tcl`` on the placed level
   * - ``check-floorplan-fault``
     - the same check on a damaged copy of the partition, which it must reject
   * - ``ci-flow``
     - the partition through global placement, then a gate on constraints that match nothing,
       unconstrained endpoints, illegal macros and unconnected supplies
   * - ``finish-partition``
     - the partition to GDS
   * - ``eco-hold-partition``
     - the hold ECO on the routed partition: threshold swaps, then the repair round (below)
   * - ``views-partition``
     - the partition's LEF and Liberty from its final database, one corner a session
   * - ``finish-top``
     - the top from its clock tree to GDS
   * - ``eco-top``
     - the top ECO on the routed top: delay cells for shift hold ahead of the reset
       synchronizers, and registers with more than 50 ps of clock slew at FF moved to the
       nearest leaf (Clock tree)
   * - ``window-top``
     - flavour steps on the leaves outside the port registers' window and on their delay
       buffers, then the setup mend by threshold swaps checked for hold at FF
   * - ``round-top``
     - the clock round on sign-off's extraction: delay buffers removed or moved and far reach
       buffers moved, a repair round on the stock kit, then the flavour rounds and the setup mend
   * - ``porthold-top``
     - the hold mend from the data input ports at FF, then the hold mend at SS in each sign-off
       mode, both in sign-off's own constraints (Clock tree)
   * - ``kit-update``, ``eco-kit-partition``, ``views-kit-partition`` (``flow/kit/kit.mk``)
     - the updated kit under ``build/kit``, the partition's kit-update ECO and its views
   * - ``eco-kit-top`` (``flow/kit/kit.mk``)
     - the top's kit-update ECO on the stock top's final database, with its own clock window
       round and setup mend (Kit-update ECO)
   * - ``porthold-kit-top`` (``flow/kit/kit.mk``)
     - the same two hold mends on the kit-update top

The hold ECO reads the sign-off command's own extraction of the routed partition. It first
swaps thresholds on the worst hold endpoints at FF (``flow/lib/eco_vt_hold.tcl``, the fast
corner alone, since with both corners loaded the port delays' reference arrival mixes them) and
checks each swap for setup at SS (``flow/lib/eco_vt_apply.tcl``); the swaps keep every footprint
and wire. The swaps alone leave less hold at FF than the 4 to 6 ps that flat timing costs a
block's inside, so the kit ECO's repair round then runs on the stock kit
(``eco-hold-partition-repair``, ``flow/lib/eco_kit.tcl`` with ``ECO_STOCK_KIT = 1``, both
corners, the same extraction): slew, setup and hold repair to a 10 ps margin, at most two delay
cells on each endpoint still within it, legalization of the new cells only, and the route of
their nets with the clock nets' non-default rule taken off.

Synthesis uses an empty adder map, ``-noabc`` and the speed script of ABC, with LVT first, so
that flops and clock buffers are LVT, then RVT and SLVT. Setup and hold are repaired against
both corners (``CORNERS = slow fast``).

The floorplan check holds a placed level to its targets: a square outline and 50 to 56%
utilization at placement for the partition, SRAMs turned by a multiple of 180 degrees or
mirrored, fixed, flush with a core edge and 8 um clear before their pin edge, rows and cells
out of the 2 um halos, every port on its edge, the top's partitions in place and orientation
with at most 12 um between west and east, ports and supply pins within the routing layers, and
chains walked from ``scan_in`` to ``scan_out`` on one clock, through no synchronizer and over
no more than 400 flops.

Kit-update ECO
--------------

The stock flow bars every xp33 cell, as the platform does for its weak xp cells. Eighteen AOI and
OAI functions (A2O1A1I, AOI222, AOI311 and others) exist only at xp33, so a placed xp33 cell could
not be swapped for an allowed cell of the same function, and two cells in its place would fail
the frozen logic check. The kit update (``flow/kit/kit_update.py``) writes a copy of the kit under
``build/kit``: a dont_use mark on every xp33 cell and every SLVT sequential cell in the Liberty of
each corner and flavour, which leaves the stock cells readable by equivalence, and wire
capacitance 10% higher on M1 to M3 and 6% higher on M4 to M7, in the layer RC and in every
capacitance term of the extraction rules. The banned-instance count (``make -f flow/kit/kit.mk
banned-cells-partition``) finds no xp33 instance at either stock level, as expected. The stock
flow also bars SLVT flops and latches, since flops stay LVT.

The ECO stage of each level runs on its signed-off routed database. At the partition it swaps the
banned instances, repairs slew, setup and hold on the new RC and routes the touched nets again
(``runs/partition_kit_eco.rst``). At the top the same repair follows, and the stage takes the
port registers' clock window as far as an ECO can (Clock tree). A last stage mends any setup
path that a faster leaf shortened, by threshold swaps on its logic checked for hold at FF.
