Partition routing
=================

Route 1: no access to the east banks' pins
------------------------------------------

The first detailed route of the partition stopped in its first iteration:

::

    Failed to find a path between pin u_voxel_grid.g_bank\[2\].u_ram.u_ram/rd_out[0] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_voxel_grid.g_bank\[2\].ram_read_data\[0\]
    in worker of routeBox ( 103740 0 ) ( 107730 3990 ).

Every failing net ended on a pin of bank 2 or bank 3. The SRAM pins are 24 nm squares on M4 at
the macro's west edge. The M4 tracks lie at 12 + 48k nm and the floorplan had put every pin
centre at 24 + 48k nm, so no pin sat on an M4 track (823 DRT-0419 warnings, all SRAMs). The
other SRAMs were still reached by a via from an M5 track crossing the pin, but at x = 105.300 um
the nearest M5 tracks of banks 2 and 3 touch the pin only at its edge, and those pins had no
access at all.

The floorplan now places each SRAM so that its pin centres lie on both the M4 and the M5 track
grid, checked for every signal pin of the five SRAMs.

Route 2: routed, four sign-off misses
-------------------------------------

The second run reached GDS in 75 minutes on 8 threads. The layout and timing checks of the
sign-off command (run ``part_try``, without the function and deck checks) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup +26.6 ps, hold -6.5 ps at FF (1 endpoint)
     - chain input ``scan_in[0]`` reaches its first flop's SI with no buffer
   * - electrical
     - 11 ports meet logic with no buffer
     - the flow buffers its ports before the chains are stitched
   * - routing
     - 1 M4 spacing marker at (105.324, 43.128)
     - the lowest pin of bank 3 sits 24 nm above the obstruction of bank 2, which it abutted
   * - parasitics
     - 5 SRAM clock nets without parasitics
     - each net had its buffer's name, which makes the SPEF names ambiguous (STA-1652)
   * - clocks, sdc, constrained, exceptions, grid, placement, macros
     - pass
     -

The clock tree left 5,250 hold buffers after the tree (utilization 58.0% at CTS), almost all on
scan links. Of 4,278 links, 2,710 joined flops on different clock leaves, and every same-leaf
link still needed a buffer, since SDFH's SI hold and the 8 ps uncertainty exceed a flop's
clock-to-QN at FF.

Fixes for route 3:

- the stitch script buffers every chain port,
- bank 3 stands 0.2 um above bank 2,
- the SRAM clock nets are named apart from their buffers,
- the chains are reordered by clock leaf after the tree (565 links cross leaves), and
- the HB delay cells are allowed for hold repair.

A trial of the last two on route 2's placement used 2.2% more area for hold instead of 8.4%,
and left 54.6% utilization at CTS.

Route 3: full sign-off run
--------------------------

Route 3 took 64 minutes on 8 threads to GDS. Detailed routing was clean after five iterations
(6,685, 850, 520, 15 and 0 markers). Its hold repair after
the tree inserted buffers worth 2.2% of the area, and utilization ended at 54.7%. The full
sign-off run (``signoff run signoff/voxel_partition.toml --record``) gives:

::

    SIGNOFF OPEN voxel_partition (not signed off): 26 passed; open: slack
    figures: synth_cells=21477 die_area_um2=15159 core_area_um2=14631 cell_area_um2=3745.9
             wire_length_um=1.383e+05 power_mw=42.668 period_ns=0.909 setup_slack_ns=0.012031
             hold_slack_ns=-0.013858

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 2
     - Route 3
   * - Setup at SS
     - +26.6 ps
     - +12.0 ps
   * - Hold at FF
     - -6.5 ps, 1 endpoint
     - -13.9 ps, 6 chain-input endpoints
   * - Chain ports without a buffer
     - 11
     - 0
   * - Routing markers
     - 1
     - 0
   * - Nets without parasitics
     - 5
     - 0
   * - Cell area
     - 3,965.6 um2
     - 3,745.9 um2

DRC, LVS, equivalence, gate-level simulation, crossings, IR drop and power pass. The mutants
pass at 26 of 30 and 18 of 20 now that the partition is tested by all six bench runs; with the
workload alone they read 24 of 30. The hold misses are on paths from the chain inputs, whose new
port buffers stand at the edge, and the flow's repair with a 10 ps margin saw them as met. They
are left for a scripted hold ECO on the routed database, which is not written yet.

Route 4
-------

Route 4 is route 3 with the clock pin centred on its M5 track (x = 122.124 um), so that the top
reaches every copy's clock pin on its own tracks. It routed with no violation, at 55% utilization
in the flow's count. It ran with a version of the chain stitch that starts each chain-port
buffer at its pin's centre rather than its lower left corner; that version was reverted once the
top's chain ports left the north edge, so a rebuild may legalize those 32 buffers differently.

Hold ECO
~~~~~~~~

``flow/lib/eco_hold.tcl`` was written for route 3's hold miss and run on both routes. The first
finding was that the flow cannot judge port hold with both corners loaded. On route 3, with the
sign-off command's own extraction, the worst hold read:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst hold (ps)
   * - slow and fast corners loaded, as in the flow
     - -1.1
   * - fast corner alone
     - -15.7
   * - sign-off, FF
     - -13.9

So the ECO loads the fast corner alone. On route 4 it found 5 endpoints within its 5 ps margin
(worst -2.2 ps) and added one hold buffer. Its detailed route then failed twice:

- The first try stopped on ``u_pose_control.next_first[129]`` (DRT-1231, a pin without an access
  point) on a net that the ECO had not touched. The script now destroys that net's wires and
  routes again, which took the route through.
- The new cells reused the ids of the removed fillers, so the script's list of old cells held
  them, and they were locked in place instead of legalized (DPL-0033 at the end). The list is now
  kept by name, and the placement is checked before routing.
- The corrected run routed, and ended with 175 metal spacing faults between clock nets and the
  M1 and M2 rails that 64 iterations did not clear. The first, stopped try had left those nets
  half rerouted, which we think is the cause; it is not proved.

Route 4 therefore goes on without the ECO. Its database before the ECO was restored and the final
report, GDS and views written again from it, and the hold figure below is sign-off's on that
database.

Hold ECO by threshold swaps (route 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer ECO was run once more on route 4 with a round added after its detailed route: the
wires of every net that a remaining fault names are destroyed and routed again. The first route
(after the DRT-1231 round) again ended with 175 faults, all between 62 clock nets and the M1 and
M2 rails, such as:

::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_voxel_grid.g_bank\[0\].u_queue.open_clk net:VDD
        bbox = (49.8060, 51.5430) - (49.8420, 51.5610) on Layer M1

The 62 nets routed again gave the same 175 faults, so the half-routed first try, which the
record above suspected, is not the cause. The nets named are the tree's root nets, which carry
its non-default rule (CTS_NDR_0 to CTS_NDR_17, double spacing); the flow's own route of the same
nets from global routing had no fault. We did not find why the router judges them only on a
routed database, and the second round was stopped.

The ECO now changes no wire. ``flow/lib/eco_vt_hold.tcl`` loads the fast corner alone with the
sign-off command's extraction, and for each endpoint within 10 ps of a hold miss swaps the cells
of its path, from the endpoint back, to the next slower threshold flavor of the same cell (SLVT
to LVT to RVT) while that improves the endpoint. ``flow/lib/eco_vt_apply.tcl`` then loads the
slow corner alone, applies the swaps and takes back any swap through which a path misses setup
at SS. The footprints and pins stay, so only the GDS and the views are written again.

Its first version swapped only the cells between the startpoint and the endpoint. The path to
``reading_row[2]`` has one cell there, ``scan_in_buffer_7``, and LVT to RVT took it from -2.2 ps
to +1.3 ps in the flow. The endpoint's register is now a candidate too, which took the path to
+4.5 ps. The flow reads this endpoint 3.4 ps better than sign-off (-2.2 ps against -5.6 ps on
the same extraction), hence the margin of 10 ps.

::

    eco: 71 hold endpoints within 10 ps at FF
    eco: u_voxel_grid.g_bank[3].u_engine.reading_row[2]$_DFF_P_/SI at -2.2 ps
    eco:   u_voxel_grid.g_bank\[3\].u_engine.reading_row\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, slack 1.0 ps
    eco:   scan_in_buffer_7 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, slack 4.5 ps
    eco: unmet u_voxel_grid.g_bank[3].u_engine.reading_row[2]$_DFF_P_/SI at 4.5 ps, no swap left
    eco: u_template_store.u_ram.u_ram/wd_in[113] at -1.2 ps
    eco:   u_template_store.word\[113\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, slack 8.8 ps
    eco: 82 of 82 swaps kept, 0 taken back for setup

The 82 swaps are mostly registers (LVT to RVT) on the banks' queues and the pose control. The
least setup through a swapped cell at SS is +158.5 ps (``scan_in_buffer_1``). After the ECO
the flow reads the worst hold at FF as +5.7 ps.

The full sign-off run on the ECO's database (``signoff run signoff/voxel_partition.toml --record``)
gives SIGNOFF PASS with 27 checks passed: setup +23.9 ps at SS, hold +1.1 ps at FF on the same
``reading_row[2]`` path, IR drop 0.57%, power 42.6 mW, mutants 28 of 30 and 18 of 20, coverage
100% of lines and branches. It was run again after the assertion-arming change in the RTL, with
the same result. The ECO's LEF is unchanged, and the top's GDS was merged again with its GDS.
