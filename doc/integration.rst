Chip integration
================

The voxelizer is placed on the chip as one hard block, ``voxelizer``, 258.228 by 342.36 um. Inside
it the four grid partitions (``voxel_partition``, 123.12 um square) sit in the corners, and the
spine between them (y = 123.12 to 219.24 um) holds the front end, the crossbar and the drain
merge. The edge stream comes in on the west end of the spine and the result stream leaves on the
east end, so the planner cluster sits to the west across a channel and the collision checker
abuts on the east.

The top is laid out from the current RTL, which carries the reserved-bit flag (Voxelizer
interface, Reserved-bit flag), by the stock flow and then the kit-update ECO. The chip takes the
kit-update top, ``voxelizer_eco``. That level has no signed-off layout from the current RTL yet.
Its release run in the latest pass was stopped, so it has neither a sign-off verdict nor own
checks, and no release is declared. The figures of that level are therefore not given here.

Pin places, layers and the supply grid are set by the floorplan and grid scripts, and we read
them from the databases in an OpenROAD session. The timing, clock, power and scan figures below
are those of the stock top, ``voxelizer``, from the current RTL, unless a figure names another
run. They come from ``make signoff`` begun at 3b22ab0 and taken up at 45228a3, in which the stock
top passed sign-off (30 checks) and every own check. The partition's hold margin at FF, +5.3 ps
in its sign-off run in ``make signoff`` at 748eb12, is inside the 4 to 6 ps that flat timing costs
a block's inside.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge and place (um)
     - Layer
   * - ``edge_valid``, ``edge_data[255:0]`` (in), ``edge_ready`` (out)
     - 258
     - west, y = 160.7 to 215.1
     - M4
   * - ``result_valid``, ``result_data[255:0]``, ``result_last``, ``result_tag[15:0]`` (out),
       ``result_ready`` (in)
     - 275
     - east, y = 154.4 to 181.6
     - M4
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[15:0]``,
       ``reg_wdata[31:0]`` (in), ``reg_ack``, ``reg_rdata[31:0]`` (out)
     - 85
     - south, in the mouth of the channel between the south partitions, x = 125.1 to 134.0
     - M5
   * - ``clk``
     - 1
     - south, 0.976 um from the southwest corner
     - M7
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - 3
     - west, y = 184.3, 213.0 and 214.1
     - M4
   * - ``scan_in``, ``scan_out`` of chains 0 to 15, 32 to 47 and 64 to 73
     - 84
     - west, y = 124.1 to 218.2
     - M4
   * - ``scan_in``, ``scan_out`` of chains 16 to 31, 48 to 63 and 74 to 83
     - 84
     - east, y = 124.1 to 218.2
     - M4
   * - ``VDD``, ``VSS``
     - 2
     - seven M9 straps of each net over the full height, and straps on M8, M6, M2 and M1
     - M9

The chain ports sit at the ends of the spine beside the streams, each partition's chains on the
side of its own outer edge. No pin is on the north edge. The supply pins are the M9 straps
(Power).

Port timing
-----------

Every port delay counts from the mean clock arrival at the block's port registers. Inputs are
timed as driven by ``BUFx4_ASAP7_75t_R``, and hold is checked with 0 ps outside on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, each way (ps)
     - Load on outputs (fF)
   * - ``edge_*``
     - ``clk``
     - 410
     - 10
   * - ``result_*``
     - ``clk``
     - 360
     - 5
   * - ``reg_*``
     - ``reg_clk``
     - 2,500
     - 10
   * - ``scan_in``, ``scan_out`` of chains 0 to 82, functional mode
     - ``clk``
     - 364
     - 10
   * - ``scan_in[83]``, ``scan_out[83]``
     - ``reg_clk``
     - 2,500
     - 10
   * - every port in shift mode (both clocks at 100 MHz)
     - ``clk`` or ``reg_clk``
     - 3,000
     - 10

``scan_en`` and ``test_mode`` are held at 0 in functional use and at 1 in shift. ``rst_n`` and
``reg_rst_n`` are asynchronous in functional mode and only bounded, to at most 900 ps from the pin
to the first stage of their synchronizers, with no hold check. The budgets are taken from the
committed constraints (``constraints/voxelizer.func.sdc``, ``constraints/voxelizer.shift.sdc``) and
the top's sign-off limits.

Clock
-----

``clk`` enters at the southwest corner, and neighbours balance their clocks to one insertion
delay that the block publishes at each corner: the mean arrival of ``clk`` over every register of
the die, the four partitions' included, measured flat and without the OCV derate. SRAM clock pins
and ``reg_clk`` registers do not count. Every build publishes it again, the stock top in ``make
clock-skew`` and the kit-update top in ``make own-checks-eco``, and neighbours balance to the
kit-update top's figures, since that is the level the chip takes. A neighbour balances its SS tree
to the SS figure and carries its own FF difference in its hold-side port delays. The stream port
registers must sit within 15 ps of the figure, the flag's edge flop among them, and the stream
ports are timed in flat timing from the figure itself. The ``reg_*`` port is timed against
``reg_clk`` from the mean arrival at the register port's registers, as sign-off reports it.

The kit-update top's figures are not measured on the current layout yet. The stock top gives
the figures below, all from ``make own-checks`` in ``make signoff`` at 45228a3. All 1,063 stream
port registers lie inside the window, from -12.2 to +9.1 ps at SS and from -4.0 to +13.4 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Check
   * - Published insertion delay at SS
     - 502.8 ps (332.0 ps at FF)
     - reported
     - ``make clock-skew``
   * - Latest register at SS
     - 549.8 ps
     - 580 ps (595 ps after the kit-update ECO)
     - ``make clock-skew``
   * - Skew over every register of the die at SS
     - 40.7 ps
     - 100 ps
     - ``make clock-skew``
   * - Flat timing, stream ports from the published figure
     - setup +20.8 ps at SS, hold +7.9 ps at FF
     - 0 ps
     - ``make flat-timing``

``reg_clk`` is asynchronous to ``clk`` and needs no balancing.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Active
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - low, asynchronous
     - 40 ns
   * - ``reg_rst_n``
     - ``reg_clk``
     - low, asynchronous
     - 40 ns

Both resets are synchronized inside the block, and both clocks must run while a reset is asserted.
The 40 ns minimum is eight ``reg_clk`` cycles, and the outcome of each reset alone and of both
together is given in the interface specification (Voxelizer interface, Clocks and resets, and
Resets). The chip's power-up reset must hold both ports low together, as that specification
requires. In shift mode ``test_mode`` takes both reset ports straight to the flops.

Scan
----

The block has 84 ``scan_in`` and 84 ``scan_out`` ports. Chain ``16p + c`` is chain ``c`` of
partition ``p`` (SW 0, SE 1, NW 2, NE 3), and chains 64 to 83 are the top's own.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Count
     - Flops a chain
   * - 0 to 63, 16 in each partition
     - ``clk``
     - 64
     - 268 to 269
   * - 64 to 82, the top
     - ``clk``
     - 19
     - not recorded for the current layout
   * - 83, the top's register port
     - ``reg_clk``
     - 1
     - not recorded for the current layout

The limit is 400 flops a chain. Each partition holds 4,294 scan flops, counted on the routed
partition of ``make signoff`` at a0a542c, whose GDS the current partition equals byte for byte.
The scan flush of ``make signoff`` at 6affed8 shifted 23,975 flops through the 84 chains of the
die, and that of ``make signoff`` at 45228a3 passed on all 84 chains. In shift mode ``scan_en``
and ``test_mode`` are 1 and both clocks run at 100 MHz. The reset synchronizers are on no chain.

Power
-----

The chip must place one VDD and one VSS bump in every 40 by 40 um cell over the block, each with
a 16 um pad that covers the block's M9 straps of its own net beneath it. The bumps stand in seven
columns 40 um apart, at x = 9.114 + 40i um (one on the die's centre line, x = 129.114 um), and
alternate VDD and VSS every 20 um up each column, VDD at y = 11.18 + 40j um (nine rows) and VSS at
y = 31.18 + 40j um (eight rows): 63 VDD and 56 VSS bumps. The M9 straps are 1.5 um wide at 5 um a
net and run the full height, VDD at x = 2.864 + 5k um and VSS at x = 0.364 + 5k um, so each pad
covers three straps of its net. The sign-off drop analysis feeds the block at those straps under
each pad, every 1.6 um (``signoff/voxelizer.toml``), and a sparser or offset bump pattern will give
a larger drop than the one below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at TT on the sustained workload, four partitions included
     - 216.4 mW
     - ``voxelizer`` sign-off run in ``make signoff`` at 45228a3
   * - Supply current at 0.7 V
     - 309 mA on each rail, 4.9 mA a VDD bump on average (63 pads)
     - the power above, divided by 0.7 V
   * - Static drop, worse rail
     - 1.19% against the top's 2%
     - ``voxelizer`` sign-off run in ``make signoff`` at 45228a3

The drop is worst where the partitions' current enters their M6 supply pins. The currents of
single bumps are estimated in Physical design, Top, Current budget. The SRAM power in
these figures is the specification's estimate for each macro.

Routing and keep-outs
---------------------

The top's LEF obstructs M1 to M9 over the whole outline, so chip signals route around the block,
and only the bumps connect above it. In the LEF written by ``make signoff`` at a0a542c the
obstructions reach slightly past the outline at the south and north edges (y = -0.009 to
342.383 um).

Inside the block the flow's layer settings and blockages hold these rules:

- Top signals are routed on M2 to M7 and never on M8 or M9, which carry only the supply grid.
- Partitions route on M1 to M6, and their LEF obstructs M1 to M6 over their core. No top signal
  but the clock trunk may use M7 over a partition, so no top wire crosses a partition's core.
- The clock trunk runs north on M5 along x = 0.54 um, in the 1.08 um strip between the SW
  partition's west edge and its core. Other top wire also runs in such strips along the
  partitions' edges, on M2 to M6.

Views
-----

The chip takes the views of the kit-update level, built from the current RTL. ``make signoff``
writes them in its step ``handoff-eco`` (``make -f flow/handoff.mk handoff handoff-check
HANDOFF_VARIANT=kit_eco``) under ``build/handoff/kit_eco``, for the top and the partition, once the
level's release run has ended. The views of both top levels were last written and checked in
``make signoff`` at 11b88ca, on a layout that is not released. ``make -f flow/handoff.mk handoff``
writes the stock views under ``build/handoff/voxelizer`` and ``build/handoff/voxel_partition``, and
``handoff-check`` reads either set back. The ECO's timing models are written with the kit's
stock Liberty timing, which the update leaves as it is (it adds dont_use marks only), and the
ECO's SPEF from its sign-off run on the updated rules.

The reserved-bit flag registers ``edge_data[255:245]``, so the top's models carry input checks on
those 11 pins at the 410 ps budget of the ``edge_*`` ports, like the other ``edge_data`` pins.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Partition
   * - GDS
     - ``6_final.gds``, the partitions' layout merged in
     - ``6_final.gds``
   * - LEF
     - ``write_abstract_lef`` of the final database
     - the flow's abstract, which the top was built with
   * - Liberty, slow, typical and fast
     - ``write_timing_model``, one session a corner, with the partitions' and SRAMs' Liberty of the
       same corner and the SPEF of that corner
     - the flow's models, written the same way from the flow's own extraction
   * - Netlist
     - ``write_verilog`` of the final database, without cells that have no signal pins and
       without supply connections
     - the same
   * - SPEF, one a corner
     - the sign-off run's extraction when that run read this very database, otherwise an extraction
       of our own with the flow's rules
     - the same
   * - SDC
     - ``voxelizer.func.sdc`` and ``voxelizer.shift.sdc`` as committed
     - ``voxel_partition.func.sdc`` and ``voxel_partition.shift.sdc``

What the views rest on:

- Every SRAM has a typical view only (218 ps clock to output, 50 ps setup and hold), so the
  Liberty models and every timing figure here that passes through an SRAM are estimates. The
  models carry no derate, because ``write_timing_model`` sets derates aside.
- The models are written from the functional constraints without the port driver and with
  ``scan_en`` and ``test_mode`` left free, so the scan paths keep their arcs. The supply ports
  appear in them as plain inputs without arcs.
- The clock tree paths of the top's models include the partitions' own trees.
  ``write_timing_model`` leaves the partitions' trees out of the top's latest clock sink at slow,
  so the values are rewritten from the latency report.
- The three SPEF files of each level are equal, because the extraction rules have one corner. Our
  own extraction, run once on the stock databases at commit 1e9bdc8, gave the sign-off run's SPEF
  to the byte but for its date.
- Every SDC file sources the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``. A chip flow
  without it must time the ports from the published insertion delay instead.

The check reads each level's LEF with the kit's, links the netlist, reads the three Liberty
files, and compares every pin of the netlist and of each Liberty with the LEF by name and
direction. Both sets passed it at both top levels in ``make signoff`` at 11b88ca.
``make -f flow/handoff.mk handoff-check-fault`` runs it on the partition's views once with the
typical SPEF emptied and once with ``scan_en`` taken out of the LEF, and passes only because both
copies are rejected. The views have not been read by a chip-level flow.
