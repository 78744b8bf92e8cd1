Top routing
===========

Pin access
----------

The first global route of the top stopped in pin access:

::

    [ERROR DRT-0073] No access point for u_partition_sw/clk (voxel_partition).
    [ERROR DRT-0073] No access point for u_partition_nw/clk (voxel_partition).
    [ERROR DRT-0073] No access point for u_partition_ne/cfg_addr[0] (voxel_partition).
    [ERROR DRT-0073] No access point for u_partition_se/cfg_addr[0] (voxel_partition).

The partition's M5 pins lie on its own M5 tracks (12 + 48k nm), which the top shares for the
copies at R0 and MX. The mirrored copies (MY, R180) stand at x = 135.108 um, which puts their pins
at 24 + 48k nm, half a pitch off the top's tracks. The partition's clock pin is placed 1 um from
its corner without rounding to a track, and sits 4 nm off in the partition itself. Most pins off
the grid were still reached, but these four were not.

We tried the top's M5 tracks at other offsets in pin access alone (about 7 minutes a try):

.. list-table::
   :header-rows: 1

   * - M5 track offsets (nm, mod 48)
     - Pins without access
   * - 12 (stock)
     - SW and NW ``clk``, SE and NE ``cfg_addr[0]``
   * - 8
     - ``cfg_addr[0]`` of all four
   * - 12, 36
     - SW and NW ``clk``, SE and NE ``cfg_addr[0]``
   * - 8, 12, 24
     - SE and NE ``clk``
   * - 8, 12, 24, 28
     - none

The top's global route hook now adds the three extra M5 track patterns. The lasting fix is in the
partition and the floorplan, and is open: the partition's clock pin on a track, and the mirrored
copies 12 nm further west (a channel of 11.976 um), which puts every mirrored pin on the top's
grid.

The same run showed that the top's own clock pin had no access point either (DRT-0074): it was a
stub on M7 at the west edge, 26 nm off the M7 tracks. It is now on the south edge at
x = 0.976 um, on an M7 track, where its wire runs straight north over the SW partition.
