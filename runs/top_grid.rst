Top supply grid
===============

Route 6 after its ECO failed sign-off's IR check on VDD alone:

::

    Worstcase IR drop: 3.23e-02 V
    Percentage drop  : 4.61 %
    u_partition_sw,VDD,M1,61.5600,61.3770,0.667706

The worst nodes were the partitions' supply pins, where the check feeds each partition's
60.9 mA into the midpoints of its 23 M6 pins, and the SW copy read 4 mV worse than the NE one.
The M8 and M9 straps added by that ECO had taken it from 5.44%.

Reading the drop
----------------

We wrote our own estimate of the drop (``scripts/ir_grid.tcl``, ``make ir-estimate``), which loads a
database the way the sign-off IR check states its load, and ran it on route 6's final database
with route 6's sign-off power. With route 6's feed points it gave 32.3 mV, sign-off's figure to the
tenth of a millivolt. Layers were then made ideal in turn, from the top down, with the feed points
moved to the 16 um bump pads that the plan now places (VDD, 3 threads, about 3 minutes a run):

.. list-table::
   :header-rows: 1

   * - Route 6's grid
     - Worst VDD drop
     - SW copy
     - SE copy
   * - Single feed points (sign-off's configuration)
     - 32.3 mV, 4.61%
     - 32.3
     - 27.1
   * - Bump pads
     - 15.9 mV, 2.27%
     - 15.9
     - 11.8
   * - Pads, M8, V8 and M9 ideal
     - 12.1 mV
     - 12.2
     - 7.1
   * - Pads, M7 and above ideal
     - 10.9 mV
     - 10.9
     - 5.4
   * - Pads, V6 and above ideal
     - 9.2 mV
     - 9.2
     - 2.7

So 16.4 mV lay at the feed points, 3.8 mV in M8 and M9, 1.2 mV in M7, 1.8 mV in the V6 arrays and
9.2 mV in the SW copy's own M6 pins. The M7 straps stood every 10.8 um from x = 2 um, so the
SW copy's pin midpoints were 5.4 um of 0.288 um M6 from the nearest one, and the SE copy's, being
mirrored, lay near one. No strap above M7 could reach that part.

Three grids
-----------

Each grid was laid by pdngen on route 6's routed database, in place of its own, and estimated with
route 6's cells and power (``build/scratch`` runs, 5 minutes each).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - A: M7 pair 0.6 um either side of every partition's centre line, partition M8 against its
       pins, M9 2 um at 8 um, pads in alternate columns of VDD and VSS
     - 1.67%
     - 1.25%
     - South channel (127.5, 28.9): its VDD strap lay under a VSS pad column
   * - B: pad columns on the die's centre line, rails alternating up each column
     - 1.57%
     - 1.51%
     - First row above the transform buffer, cut off by the SRAM grid's 2 um halo; one strap a VSS
       pad
   * - C: B with a 1 um SRAM halo, M5 and M6 at 2.7 um over the SRAMs, M9 1.5 um at 5 um phased so
       every pad covers three straps of its net, partition M7 pairs every 5.4 um
     - 1.13%
     - 1.17%
     - Partition pins (SW and NE)

The first try at A left the partitions' M8 without vias to M9 (``PSM-0069``, check connectivity
failed), since a macro grid joins another grid's layer only through a connection of its own, and
gained ``add_pdn_connect -grid partitions -layers {M8 M9}``. A first try at pdngen under a routing
blockage on M7 over the partitions laid no strap there, so the blockage moved to just before
global routing.

Grid C went into ``flow/voxelizer/pdn.tcl``, and the layer split of its drop is in Physical
design, Power grid. Route 7 was floorplanned and placed with it, and the estimate on its placement
(route 6's power by instance name for 44,060 cells, 62 new cells by area) reads:

::

    ir: 44060 cells by name, 62 by area at 1.66e-06 W/um2
    ir: 1890 feed boxes on VDD, ideal layers: none
    Worstcase IR drop: 7.91e-03 V
    Percentage drop  : 1.13 %

The routed figure from sign-off follows in the route 7 record.
