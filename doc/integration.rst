Chip integration
================

The voxelizer is placed on the chip as one hard block, ``voxelizer``, 258.228 by 342.36 um. Inside
it the four grid partitions (``voxel_partition``, 123.12 um square) sit in the corners, and the
spine between them (y = 123.12 to 219.24 um) holds the front end, the crossbar and the drain
merge. The edge stream comes in on the west end of the spine and the result stream leaves on the
east end, so the planner cluster sits to the west across a channel and the collision checker
abuts on the east.

The top is laid out from the current RTL, which carries the reserved-bit flag (Voxelizer
interface, Reserved-bit flag), by the stock flow and then the kit-update ECO. The level that the
chip takes is the kit-update top, ``voxelizer_eco``. That layout has not been measured yet, so
unless a figure names another source it is release 1.0's, from ``make signoff`` at commit
a0a542c: the top's routed database after its ECO
(``build/flow/results/asap7/voxelizer/base/6_final.odb``), the partition's after its hold ECO, or
the sign-off runs of those two databases, both of which give SIGNOFF PASS. The partition's RTL has
not changed since, but the top's figures will move with its new layout. Figures that name route 7
or route 4 are from earlier builds. We read pin places, layers and scan chains from the databases
in an OpenROAD session, and the top's wires from its final DEF. The stream port registers' clock
window and the partition's hold margin are still open (below, and the README's open items).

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
side of its own outer edge, rather than on the north edge where the plan first put them (Physical
design, Top, Pins). No pin is on the north edge.

The supply pins are the M9 straps, 1.5 um wide at 5 um a net over the full height, VDD at
x = 2.864 + 5k um and VSS at x = 0.364 + 5k um (route 7).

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

The kit-update top built from the current RTL has not been measured, so the figures that
neighbours balance to are not given yet. In release 1.0 (``make signoff`` at commit a0a542c) the
stock top after its ECO and window round had all 1,062 stream port registers inside the window at
SS (-12.5 to +3.1 ps) and at FF (-5.2 to +13.8 ps). Its kit-update top published 522.7 ps at SS and
348.0 ps at FF, with every stream port register inside the window at SS (-13.3 to +4.8 ps) and at
FF (-3.6 to +13.0 ps). The stock top of release 1.0 at SS:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Value
     - Limit
     - Run
   * - Published insertion delay, over 23,893 registers
     - 509.6 ps (338.7 ps at FF)
     - reported
     - ``make clock-skew``
   * - Latest register
     - 558.5 ps
     - 580 ps (595 ps after the kit-update ECO)
     - ``make clock-skew``
   * - Skew over every register of the die
     - 44.2 ps
     - 100 ps
     - ``make clock-skew``
   * - Flat setup, stream ports against the published figure
     - +20.7 ps
     - 0 ps
     - ``make flat-timing``

``reg_clk`` is asynchronous to ``clk`` and needs no balancing. Its mean arrival at the register
port is 79.6 ps at SS in the top's sign-off run at commit a0a542c.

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
partition ``p`` (SW 0, SE 1, NW 2, NE 3), and chains 64 to 83 are the top's own. Counted on
release 1.0's routed databases:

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
     - 353 to 354
   * - 83, the top's register port
     - ``reg_clk``
     - 1
     - 83

That is 23,972 scan flops, 4,294 in each partition and 6,796 in the top, against the limit of 400
flops a chain. The current RTL adds two ``clk`` flops to the top, the flag's edge flop and
``ERROR[2]``, so the top's chain lengths will differ. In shift mode ``scan_en`` and ``test_mode``
are 1 and both clocks run at 100 MHz. The reset synchronizers are on no chain.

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
     - 214.6 mW
     - top sign-off run
   * - Supply current at 0.7 V
     - 307 mA on each rail, 4.9 mA a VDD bump on average (63 pads)
     - from the power above
   * - Static drop, VDD and VSS
     - VDD 1.14%, VSS 1.19% against the top's 2%
     - top sign-off run
   * - Largest current a bump
     - 14.7 mA (VDD), 16.4 mA (VSS), the columns nearest the partitions' centre lines
     - the top's drop estimate, Physical design, Power grid

The drop is worst where the partitions' current enters their M6 supply pins. The SRAM power in these figures is the specification's estimate for
each macro.

Routing and keep-outs
---------------------

The top's LEF obstructs M1 to M9 over the whole outline, so chip signals route around the block,
and only the bumps connect above it. The obstructions reach slightly past the outline at the
south and north edges (y = -0.009 to 342.383 um).

Inside the block we hold these rules, and the routed top keeps them:

- Top signals are routed on M2 to M7 (wire on M1 is none) and never on M8 or M9, which carry
  only the supply grid.
- Partitions route on M1 to M6, and their LEF obstructs M1 to M6 over their core. No top signal
  but the clock trunk may use M7 over a partition, so no top wire crosses a partition's core, and
  the routed top has none on any layer.
- The clock trunk runs north on M5 along x = 0.54 um, in the 1.08 um strip between the SW
  partition's west edge and its core. About 320 um of other top wire also runs in such strips
  along the partitions' edges, on M2 to M6.

Views
-----

The chip takes the views of the kit-update level, built from the current RTL. ``make signoff``
writes them in its step ``handoff-eco`` (``make -f flow/handoff.mk handoff handoff-check
HANDOFF_VARIANT=kit_eco``) under ``build/handoff/kit_eco``, for the top and the partition, once the
level's release run has ended. They have not been written from the current RTL yet, so their
figures are not measured. ``make -f flow/handoff.mk handoff`` writes the stock views under
``build/handoff/voxelizer`` and ``build/handoff/voxel_partition``, and ``handoff-check`` reads
either set back. The ECO's timing models are written with the kit's stock Liberty timing, which the
update leaves as it is (it adds dont_use marks only), and the ECO's SPEF from its sign-off run on
the updated rules.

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
- The clock tree paths of the top's models include the partitions' own trees. At slow,
  ``write_timing_model`` dropped the partition's tree from the latest sink of release 1.0's top
  and wrote 267 ps, so the values are rewritten from the latency report. In release 1.0's views
  they are ``clk`` 428 to 517 ps at slow, 351 to 431 ps at typical and 302 to 381 ps at fast
  (rising edge).
- The three SPEF files of each level are equal, because the extraction rules have one corner. Our
  own extraction, run once on the stock databases, gave the sign-off run's SPEF to the byte but
  for its date.
- Every SDC file sources the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``. A chip flow
  without it must time the ports from the published insertion delay instead.

The check reads each level's LEF with the kit's, links the netlist, reads the three Liberty
files, and compares every pin of the netlist and of each Liberty with the LEF by name and
direction. In release 1.0 both sets passed it at both levels. It found all eleven views of each
level present, 508 pins at the partition and 790 at the top matching in every view, and the
netlists linked (23,287 and 41,095 instances).
``make -f flow/handoff.mk handoff-check-fault`` runs it on the partition's views once with the
typical SPEF emptied and once with ``scan_en`` taken out of the LEF, and passes only because both
copies are rejected. The views have not been read by a chip-level flow.
