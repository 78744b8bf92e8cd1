Partition placement
===================

The first placement of ``voxel_partition`` used a 132.84 um core and read 47.1% utilization
(8,311 um2 of cells, taps and macros), below the 54% target. We resized the core from that area
with an allowance of 600 um2 for the clock tree, hold buffers and repair, to a 128.52 um square
core on a 130.68 um die (derivation in the physical design note).

The second placement reads 50.3%, with 25,091 cells, 12.8% of them SLVT, and 16 scan chains of
341 to 342 flops (5,458 in all). Setup at SS is met with an ideal clock:

::

    tns max 0.00
    wns max 0.00
    Design area 8314 um^2 50% utilization.

The three tightest register paths, each with under 80 ps left before real clocks and routed
wires, point at RTL to watch:

- ``u_lane_input.g_lane[1].count[1]`` to ``buffer[0][29]``: 809 ps in 14 levels, with fanouts of
  31, 26 and 20 on the lane FIFO's count decode and write enable.
- ``u_lane_input.g_lane[0].port_set[16]`` to ``g_bank[0].u_engine.read_data[24]``: 780 ps, the
  one-cycle comparison against rows in flight.
- ``u_drain_merge.read_pointer[1]`` to ``result_data[172]`` at the top: 819 ps through the
  eight-row buffer mux.

Hold at FF is -8.0 ps at the SRAM address pins, which the clock-tree step repairs. The floorplan
and scan check passes on this run, and rejects the damaged copy (turned SRAM, moved pin, broken
chain). The early sign-off run passes lock, placement, sdc, constrained and exceptions.

Not checked: routing, parasitics and every figure after the clock tree.

Queue depth 4
-------------

At a bank queue depth of 8 the partition synthesized to 29,161 cells against the estimate of
21,000, so we set the depth to 4, the low end of the accepted range. Synthesis then gives 21,482
cells and 4,294 flops, and the workload still reaches 3.72 sets a cycle. A trial placement on a
116.64 um core read 56.0%, at the top of the check's window, so the core became 120.96 um
(448 rows), where the third placement reads:

::

    tns max 0.00
    wns max 0.00
    Design area 7626 um^2 52% utilization.

The worst register path, from ``g_lane[1].port_valid`` to a lane buffer entry, has +59.7 ps,
and hold at FF is -7.2 ps before repair. The 16 chains hold 268 to 269 flops. The floorplan
check, its fault test, the flow gate and the early sign-off run pass on this run.
