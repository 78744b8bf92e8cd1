Partition kit-update ECO
========================

The kit update is taken on the signed-off partition (route 4 with its threshold-swap hold ECO) by
``make -f flow/kit/kit.mk eco-kit-partition``. The target copies the stock database into the
``kit_eco`` variant, extracts it with the updated rules through the sign-off command
(``--only parasitics``), and runs ``flow/lib/eco_kit.tcl`` through ORFS with the updated Liberty,
layer RC and extraction rules in place of the platform's. The session loads the slow and the fast
corner together, as the flow's own repair does. The final report and GDS are then written again
from its database, and ``views-kit-partition`` writes the three timing views and the LEF from the
ECO's own extraction, one corner a session.

On the new RC
-------------

Sign-off's slack, electrical and clock checks on the unchanged stock database, with the updated
kit, pass. The extracted wire capacitance rises by 9.1%, from 21.94 pF to 23.94 pF, and setup at SS
loses 12.3 ps. Hold at FF gains 2.3 ps, since the data paths slow down more than the clock does.

::

    figures: period_ns=0.909 setup_slack_ns=0.011642 hold_slack_ns=0.003378

The banned-instance count finds the six SLVT scan flops of the lane input and no xp33 cell:

::

    SDFHx1_ASAP7_75t_SL               4
    SDFHx2_ASAP7_75t_SL               2
    banned cells in voxel_partition: 6 of 23282 instances (0 xp33, 6 SLVT sequential), ...

Swaps and repair
----------------

Each banned instance goes to the allowed cell of the same function nearest in drive, and then
in flavour, so all six became their LVT twins on the same footprint. The slower clock to output
of those flops took setup at SS to -6.8 ps, on the path from ``g_lane[2].count[0]`` through the
lane count decode to the enable of bank 3's ``u_open_gate`` clock gate. ``repair_timing`` mended
it with one threshold swap, ``place1543`` from BUFx2 LVT to SLVT, which gave +8.3 ps in the flow
against a margin of 5 ps.

Hold was repaired to a margin of 10 ps at FF. ``repair_timing`` put two HB4xp67 cells on bank
queue mask paths, but left the chain input ``scan_in[7]`` to ``g_bank[3].u_engine.reading_row[2]``
SI at +5.4 ps. Its port buffer drives the flop alone, and the buffer and the flop were already
RVT after the stock hold ECO. The script then placed one HB1xp67 ahead of that SI pin:

::

    eco: after the swaps: setup -6.8 ps at SS, hold 5.4 ps at FF, 0 slew and 0 capacitance faults
    eco: after repair: setup 8.3 ps at SS, hold 5.4 ps at FF, 0 slew and 0 capacitance faults
    eco: u_voxel_grid.g_bank[3].u_engine.reading_row[2]$_DFF_P_/SI after 1 HB1xp67_ASAP7_75t_R, hold 34.7 ps, setup 84.4 ps
    eco: after the delay cells: setup 8.3 ps at SS, hold 10.1 ps at FF, 0 slew and 0 capacitance faults

Routing
-------

The earlier hold ECO with buffers on route 4 (Partition routing) left 175 spacing faults between
the clock tree's root nets and the M1 and M2 rails, and rerouting those nets did not clear them.
Those nets carry the tree's non-default rule (double spacing). This script takes that rule off
every net that has it (49 nets) before the route, and their wires keep the spacing that the flow
gave them. The wires of the six changed nets were destroyed and routed again. The route converged in four passes (129, 3, 3
and 0 faults), and antennas, placement, outline, pins and macros all check clean:

::

    eco: non-default rule taken off 49 nets
    eco: wires of 6 nets destroyed
    eco: detailed route left 0 faults
    [INFO ANT-0002] Found 0 net violations.
    eco: outline, 510 pins and the macros unchanged

The whole target took 38 minutes on 4 threads: 3 minutes of extraction, 31 minutes in the ECO
session (pin access 6.5 minutes and detailed route 22 minutes of that), and 4 minutes for the
final report and GDS. The views took 1.5 minutes. The LEF is unchanged.

Commit size
-----------

``make -f flow/kit/kit.mk eco-diff-partition`` compares the ECO database with the stock one:

::

    voxel_partition: 23287 logic instances frozen, 23290 after the ECO (39404 and 39401 physical cells left out)
    added: 3
        HB1xp67_ASAP7_75t_R                                     1
        HB4xp67_ASAP7_75t_R                                     2
    resized: 7
        BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL                 1
        SDFHx1_ASAP7_75t_SL to SDFHx1_ASAP7_75t_L               4
        SDFHx2_ASAP7_75t_SL to SDFHx2_ASAP7_75t_L               2
    removed: 0
    PASS eco diff: outline, 510 pins and 5 macros unchanged

The full log lists every instance by name. The comparison also fails when a resized cell changes
function, when an added or removed cell is not a buffer, or when the outline, a pin or a macro
moves. ``eco-diff-fault`` shows this on a damaged copy of the stock partition (a macro one row
higher, a pin one track along, a NAND2 turned into a NOR2, an inverter added), where it reports
all four.

Sign-off
--------

The banned-instance count on the ECO database reads 0 of 23,285 instances, and the SLVT share is
15.3%, as at stock. The full run
(``signoff run signoff/voxel_partition_eco.toml -j 4``, 75 minutes on a shared machine) gave:

::

    figures: ... cell_area_um2=3730.3 wire_length_um=1.3836e+05 power_mw=42.672 period_ns=0.909
             setup_slack_ns=0.007482 hold_slack_ns=0.00747 ...
    SIGNOFF FAIL voxel_partition_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock, stock kit
     - Stock, updated kit
     - ECO, updated kit
   * - Setup at SS (ps)
     - +23.9
     - +11.6
     - +7.5 (bank 3's queue clock-gate enable, as before)
   * - Hold at FF (ps)
     - +1.1
     - +3.4
     - +7.5 (``lane_data[2]`` to ``g_lane[0].port_set[2]``)
   * - Banned instances
     - 6
     - 6
     - 0
   * - Wire capacitance (pF)
     - 21.94
     - 23.94
     - 23.95
   * - Clock latency at SS (ps)
     - 262.0
     - 265.1
     - 265.3
   * - Power (mW)
     - 42.62
     - not run
     - 42.67
   * - IR drop
     - 0.57%
     - not run
     - 0.58%
   * - Cell area, utilization
     - 3,730.0 um2, 54.63%
     - unchanged
     - 3,730.3 um2, 54.64%

Every check of the design passes, frozen and equivalence included, and the hold margin at FF is
7.5 ps against the 4 to 6 ps that flat timing takes from a block. The only failure in that run was
``record``, since ``runs/signoff.csv`` had no row for ``voxel_partition_eco``.

The full run with ``--record`` (``signoff run signoff/voxel_partition_eco.toml --record -j 3``, into
``build/signoff/voxel_partition_eco``, 64 minutes beside the top's sign-off run) writes those rows
and gives the verdict, with the same figures (setup +7.5 ps, hold +7.5 ps, IR 0.58%, 42.7 mW):

::

    PASS  frozen       5 of 5 items passed, 154 s
    PASS  drc          3 of 3 items passed, 3692 s
    PASS  gatesim      12 of 12 items passed, 3805 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS voxel_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not run: flat timing with the ECO views, the context extraction under the top's straps, and the
scan flush on the ECO database. DRC ran on 36 of the 169 windows, as at stock. Every timing figure
rests on the SRAMs' typical-only views, so it is an estimate.

Top trial
---------

The top's stage (``eco-kit-top``) was tried in the variant ``kit_eco_trial`` on the routed top of
route 6 after its top ECO, with the partition's ECO views. The final top is built apart from it.

- Extraction with the updated rules took 4.4 minutes and the ECO session 65 minutes on 4 threads.
  One SLVT flop was swapped (``u_drain_merge.read_pointer[1]``, SDFHx4 to its LVT twin).
  ``repair_design`` mended 249 slew faults with 68 buffers and 76 resized cells, and
  ``repair_timing`` took 19 setup endpoints from -9.4 ps to +2.0 ps in the flow by threshold swaps
  and added 228 hold buffers for a margin of 15 ps.
- The wires of 575 nets were routed again. The route converged in four passes (2,478, 65, 51 and
  0 faults), with no antenna fault and the outline, 792 pins and the seven macros unchanged.
- The session stopped after it had written its database, because its script was changed on disk
  while it ran. The final report and GDS were then written by the target's last command, run
  alone, so the target's digest file was not written.
- The banned-instance count reads 0 of 41,384 instances. Compared with the route-6 database, the
  ECO added 296 buffers, resized 96 cells and removed none.
- ``signoff run signoff/voxelizer_eco.toml --only slack,electrical,clocks`` passes electrical and
  clocks, and fails slack:

::

    fail setup/func/SS: -0.006155 ns (at least 0), u_drain_merge.read_pointer[1]$_SDFFE_PN0P_/QN to u_drain_merge.result_data[25]$_DFFE_PP_/D; 2 of 15691 endpoints miss, by 0.006351 ns in all
    figures: period_ns=0.909 setup_slack_ns=-0.006155 hold_slack_ns=0.005614

The setup miss starts at the swapped flop, whose LVT twin is slower into the drain merge's row
mux. The flow's repair stopped at +2.0 ps, short of its 10 ps margin, and sign-off reads -6.2 ps. The trial's log also printed the
worst setup of the ``reg_clk`` group in place of the least over all groups. The script now takes
the least slack over every group. The setup margin and the moves allowed at the top are open
until the final top is taken through the stage.

Clean make signoff
------------------

On the partition rebuilt by the clean run (``kit-partition``, commit 2cf660c): 0 banned
instances, setup +2.6 ps at SS and hold +10.0 ps at FF on the new RC before repair, +9.1 ps and
+10.0 ps after it, two cells resized on their own footprints, none added or removed, no net
rerouted (``make own-checks-eco``: ``added: 0``, ``resized: 2``, ``removed: 0``, outline, 510 pins
and 5 macros unchanged). Its sign-off run gives SIGNOFF PASS: setup +10.8 ps, hold +10.0 ps at FF,
IR 0.70%, 42.7 mW.
