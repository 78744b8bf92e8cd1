Runs
====

Every figure below is from placement, with ideal clocks and estimated wires, and rests on the
SRAMs' typical-only timing views, so it is an estimate. Nothing has been routed yet, so the
overflow and DRC columns are empty. Runs are named by level and step under ``build/flow``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Area
   * - ``voxel_partition`` place 1, depth 8, core 132.84 um
     - detailed placement
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - 8,311 um2, 47.1%
   * - ``voxel_partition`` place 2, depth 8, core 128.52 um
     - detailed placement
     - 0 (worst register path +49.5)
     - 0
     - -8.0 (SRAM address pins)
     - not routed
     - not routed
     - 8,314 um2, 50.3%, 25,091 cells
   * - ``voxel_partition`` place 3, depth 4, core 120.96 um
     - detailed placement
     - 0 (worst register path +59.7)
     - 0
     - -7.2
     - not routed
     - not routed
     - 7,626 um2, 52%, 21,482 cells at synthesis
   * - ``voxel_partition`` clock tree 1, depth 8
     - CTS, stopped
     - not recorded
     - not recorded
     - -61 (RSZ-0060 at 5,624 buffers)
     - not routed
     - not routed
     - not recorded
   * - ``voxel_partition`` clock tree 2, depth 8
     - CTS with repair
     - -5.9 (bank-queue clock-gate enables)
     - -42.6
     - -27.4 (SRAM clock 448 ps after the port)
     - not routed
     - not routed
     - 56%
   * - ``voxelizer`` place 1, depth 8, die 273.35 x 357.48 um
     - detailed placement
     - -1,417.5 (partition views without a clock tree)
     - -1,360,241
     - -11.5 (edge-queue SRAM)
     - not routed
     - not routed
     - 79,013 um2 with partitions, 39,835 top cells at synthesis
   * - ``voxelizer`` place 2, depth 4, die 258.23 x 342.36 um
     - detailed placement
     - -1,520.3 (partition views without a clock tree); own registers +12.0; ``result_ready`` to
       ``EDGE_COUNT`` -198.8
     - -1,305,906
     - -11.6
     - not routed
     - not routed
     - 71,330 um2 with partitions, 80.7%

The records below say what each run decided.

.. toctree::

   partition_place
   partition_clock_tree
   top_place
   function
