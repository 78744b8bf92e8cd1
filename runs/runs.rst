Runs
====

Every timing figure rests on the SRAMs' typical-only timing views, so it is an estimate. Figures
up to the clock trees come from placement with estimated wires, those of routed runs from the
sign-off command on the extracted layout. Runs are named by level and step under ``build/flow``.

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
   * - ``voxel_partition`` route 1, depth 4
     - detailed route, stopped (DRT-0255)
     - +0.1 at global route
     - not recorded
     - +15.0 in the flow
     - 0
     - stopped in iteration 0
     - 5,032 hold buffers
   * - ``voxel_partition`` route 2
     - GDS, sign-off layout and timing checks
     - +26.6
     - 0
     - -6.5 (chain input)
     - 0
     - 1 (M4 spacing at bank 3)
     - 3,965.6 um2 of cells, 5,250 hold buffers, 58.0% at CTS
   * - ``voxel_partition`` route 3
     - GDS, full sign-off run
     - +12.0
     - 0
     - -13.9 (6 chain-input endpoints)
     - 0
     - 0, DRC and LVS pass
     - 3,745.9 um2 of cells, 54.7%
   * - ``voxelizer`` clock tree, partition views of route 2
     - CTS with repair
     - -105.6 (``edge_ready``, estimated)
     - -7,300.7
     - +15.0 in the flow, 1,190 buffers
     - not routed
     - not routed
     - spine registers 441 to 667 ps after the port
   * - ``voxelizer`` route 1 and 2
     - global route, stopped (DRT-0073, then GRT-0116)
     - not reached
     - not reached
     - not reached
     - 1,807, then 4,007, all chain nets over the north partitions
     - not reached
     - not reached
   * - ``voxel_partition`` route 4, clock pin on its track
     - GDS, full sign-off run
     - +23.9
     - 0
     - -5.6 (2 chain-input endpoints)
     - 0
     - 0, DRC and LVS pass
     - 3,730.0 um2 of cells, 54.6%
   * - ``voxelizer`` place 4, chain ports at the spine ends (commit 3ead65f)
     - detailed placement
     - own registers +64.5; ``edge_valid`` to ``queue_count[8]`` -199.7
     - -16,931
     - not read
     - not routed
     - not routed
     - 80.4%
   * - ``voxelizer`` clock tree 2 (route 4)
     - CTS with repair
     - -98.5 (``edge_ready``, estimated, 23 endpoints)
     - -244.9
     - +8.0 in the flow
     - not routed
     - not routed
     - gated branch 490.0 to 515.6 ps mean
   * - ``voxelizer`` route 4
     - GDS, sign-off run without the function checks and the deck
     - -59.2 (extracted); flat -93.4
     - flat -3,642.1
     - -31.1 (107 endpoints)
     - 0
     - 1 (M5 spacing at the register pins)
     - 40,657 cells, 7.7% SLVT
   * - ``voxelizer`` place 5 and clock tree 3, route-3 partition views (commit df26a40)
     - CTS with repair
     - placed -23.0 (``edge_valid`` to ``edge_ready``); +0.5 after the tree
     - placed -241.9; 0 after the tree
     - -6.9 in the flow
     - not routed
     - not routed
     - spine registers 516 to 592 ps, 124 delay buffers
   * - ``voxel_partition`` route 4 with the threshold-swap hold ECO (commit 1f36c6f)
     - GDS, full sign-off run, SIGNOFF PASS
     - +23.9
     - 0
     - +1.1 (82 swaps, -5.6 before)
     - 0
     - 0, DRC and LVS pass
     - 3,730.0 um2 of cells, 54.6%, 15.3% SLVT
   * - ``voxelizer`` route 5 (commit 5cbf0a6, route-4 partition views)
     - GDS, full sign-off run, SIGNOFF FAIL
     - -0.7 (2 endpoints, extracted)
     - -1.2
     - met at FF; -12.5 in shift (``reg_rst_n``)
     - 0
     - 0 in the router; DRC, LVS, grid and routing pass
     - 40,904 cells, 5.1% SLVT
   * - ``voxelizer`` route 6 (commit 1f36c6f), from route 5's placement
     - GDS, full sign-off run, SIGNOFF FAIL
     - +2.2 (extracted); flat -29.7 (95 endpoints)
     - 0; flat -710.2
     - +1.3 at FF; -19.2 in shift (``rst_n``)
     - 0
     - 0 in the router; DRC, LVS, grid and routing pass
     - 41,080 cells; IR drop 5.44%
   * - ``voxelizer`` route 6, top ECO third trial (commit 95cee58)
     - GDS, full sign-off run, SIGNOFF FAIL
     - -69.5 (1 endpoint, two delay cells at ``core_rdata[27]`` D)
     - -69.5
     - +1.0 at FF, shift met
     - 0
     - 0 in the router; DRC (with the new M8 and M9 straps), LVS pass
     - 41,087 cells; IR drop 4.61%
   * - ``voxelizer`` route 6, top ECO fourth trial (commit 30bd671)
     - GDS, full sign-off run, SIGNOFF FAIL (IR drop, and route 5's rows read at its start)
     - +1.9 (extracted); flat -28.0 (81 endpoints)
     - 0; flat -577.3
     - +1.0 at FF, shift met; flat +1.0
     - 0
     - 0 in the router; DRC, LVS, grid and routing pass
     - 41,088 cells, 5.0% SLVT; IR drop 4.61%
   * - ``voxelizer`` route 7 (commit 6de2584), grid at the floorplan, from route 6's synthesis
     - GDS, full sign-off run (``build/signoff/voxelizer.route7``)
     - +3.8 (extracted)
     - 0
     - +6.2 at FF; -23.6 in shift (``rst_n``)
     - 0
     - 0 in the router; DRC, LVS, grid and routing pass
     - 41,526 cells, 5.1% SLVT; IR drop 1.14% (VDD), 1.19% (VSS)
   * - ``voxelizer`` route 7, top ECO (two delay cells at the reset synchronizers)
     - GDS, ``--only`` run of slack, electrical, clocks, equivalence and routing
     - +4.1 (extracted); flat +26.1 before the ECO
     - 0
     - +6.2 at FF, shift +2.6 at SS
     - 0
     - 0 in the router; DRC not run
     - 41,528 cells
   * - ``voxelizer`` route 7 after its top ECO, full run with ``--record`` (``build/signoff/voxelizer``)
     - SIGNOFF PASS
     - +4.1 (extracted); flat +26.0
     - 0
     - +6.2 at FF, +2.6 at SS, shift met; flat +6.2
     - 0
     - DRC, LVS, grid and routing pass
     - 41,528 cells; IR drop 1.14% (VDD), 1.19% (VSS); 214.4 mW
   * - ``voxel_partition`` kit-update ECO (variant ``kit_eco``), full run with ``--record`` on the updated kit
     - SIGNOFF PASS (``build/signoff/voxel_partition_eco``)
     - +7.5 (extracted, new rules)
     - 0
     - +7.5 at FF
     - 0
     - DRC, LVS, frozen pass; 0 banned instances
     - 6 flops swapped, 1 resized, 3 delay cells; IR drop 0.58%; 42.7 mW
   * - ``voxelizer`` kit-update ECO on route 7 (variant ``kit_eco``), first full run
     - stopped after slack failed (``edge_valid`` into the edge input)
     - -1.9 (extracted, new rules)
     - -1.9
     - not read
     - 0
     - not run
     - 41,825 cells; 0 banned instances
   * - ``voxelizer`` kit-update ECO after its setup mend, full run with ``--record``
     - SIGNOFF PASS (``build/signoff/voxelizer_eco``)
     - +10.1 (extracted, new rules); flat +10.9
     - 0
     - +9.4 at FF; flat +9.4
     - 0
     - DRC, LVS, frozen pass
     - 301 added, 113 resized, 4 removed; IR drop 1.14% (VDD), 1.19% (VSS) with the pads; 214.8 mW
   * - ``voxelizer`` kit-update ECO, third full run with the pads' feed points in its configuration
     - SIGNOFF PASS, record met (``build/signoff/voxelizer_eco``)
     - +10.1 (extracted, new rules)
     - 0
     - +9.4 at FF
     - 0
     - DRC, LVS, frozen pass
     - IR drop 1.14% (VDD), 1.19% (VSS)
   * - ``voxel_partition`` route 4 after its swaps, repair round on the stock kit (trial variant), ``--only parasitics,timing``
     - SIGNOFF PARTIAL, timing groups pass
     - +23.8 (extracted)
     - 0
     - +7.3 at FF, both modes
     - 0
     - not run
     - 2 delay cells added
   * - ``voxelizer`` kit-update ECO, trial variant ``moves_trial``: five clock delay buffers moved and rerouted, three flavour rounds, ``--only parasitics,timing``
     - SIGNOFF PARTIAL, timing groups pass
     - +8.1 (extracted, new rules)
     - 0
     - +1.7 at FF
     - 0
     - not run
     - port registers outside the window: 0 at SS, 0 at FF (from 0 and 94)
   * - ``voxel_partition``, clean ``make signoff`` from an empty build/ (rebuilt from RTL, hold ECO with its repair round)
     - SIGNOFF PASS (``build/signoff/voxel_partition``)
     - +10.7 (extracted)
     - 0
     - +5.3 at FF, both modes
     - 0
     - DRC, LVS, grid and routing pass
     - 23,417 cells, 54.9%; IR drop 0.69%; 42.7 mW
   * - ``voxel_partition`` kit-update ECO, clean ``make signoff``
     - SIGNOFF PASS (``build/signoff/voxel_partition_eco``)
     - +10.8 (extracted, new rules)
     - 0
     - +10.0 at FF
     - 0
     - DRC, LVS, frozen pass; 0 banned instances
     - IR drop 0.70%; 42.7 mW
   * - ``voxelizer``, clean ``make signoff`` (rebuilt against the new partition views, its top ECO adding nothing)
     - SIGNOFF FAIL on clocks alone: slew at TT 64.4 ps (limit 60 ps) at six pins of the edge input's leaf 19 (``build/signoff/voxelizer``)
     - +1.5 (extracted)
     - 0
     - +2.7 at FF, +7.1 at SS, both modes
     - 0
     - DRC, LVS, grid and routing pass
     - 41,339 cells; IR drop 1.19%; 214.6 mW
   * - ``voxel_partition``, the same database after ``make signoff`` was taken up (its GDS merged again; commit c83f802)
     - SIGNOFF PASS (``build/signoff/voxel_partition``)
     - +10.7 (extracted)
     - 0
     - +5.3 at FF, both modes
     - 0
     - DRC, LVS, grid and routing pass
     - unchanged figures; 42.7 mW
   * - ``voxel_partition`` kit-update ECO, the same database, run again after the kit was rewritten (commit c83f802)
     - SIGNOFF PASS (``build/signoff/voxel_partition_eco``)
     - +10.8 (extracted, new rules)
     - 0
     - +10.0 at FF
     - 0
     - DRC, LVS, frozen pass; 0 banned instances
     - IR drop 0.70%; 42.7 mW
   * - ``voxelizer``, clean build after its top ECO moved six registers off leaf 19 (commit c83f802)
     - SIGNOFF PASS (``build/signoff/voxelizer``)
     - +3.0 (extracted)
     - 0
     - +2.7 at FF, +7.2 at SS, both modes
     - 0
     - DRC, LVS, grid and routing pass; clock slew 48.4 ps at TT
     - 41,344 cells (5 delay cells); IR drop 1.19%; 214.6 mW
   * - ``voxelizer`` kit-update ECO, clean ``make signoff``, on the mended stock top (commit 15ea2c2)
     - SIGNOFF PASS (``build/signoff/voxelizer_eco``), 31 checks
     - +7.3 (extracted, new rules)
     - 0
     - +8.3 at FF, +26.7 at SS, both modes
     - 0
     - DRC, LVS, frozen (ports, logic, pins, pin order, outline) pass; 0 banned instances
     - 41,646 cells; IR drop 1.15% (VDD), 1.21% (VSS); 214.9 mW; clock slew 49.9 ps at TT
   * - ``signoff run --release`` on the clean build's four levels as they were at commit 15ea2c2, before the window round (scratch folders): ``voxel_partition``, ``voxel_partition_eco``, ``voxelizer``, ``voxelizer_eco``
     - SIGNOFF PASS on each, release bars met (29, 30, 30 and 31 checks)
     - +10.7
     - 0
     - +5.3 at FF
     - 0
     - every check, record met
     - the same figures as each level's sign-off run (partition figures shown)
   * - ``voxelizer``, the clean build after the window round (``window-top``: 17 flavour swaps on 16 leaves; commit a0a542c)
     - SIGNOFF PASS (``build/signoff/voxelizer``), 30 checks; own checks all pass, the window 0 outside at SS and FF
     - +5.6 (extracted)
     - 0
     - +4.1 at FF, +7.2 at SS, both modes; flat +4.1
     - 0
     - DRC, LVS, grid and routing pass; clock slew 47.5 ps at TT
     - 41,344 cells; IR drop 1.14% (VDD), 1.19% (VSS); 214.6 mW
   * - ``voxelizer`` kit-update ECO on the windowed stock top, clean ``make signoff`` (commit a0a542c)
     - SIGNOFF PASS (``build/signoff/voxelizer_eco``), 31 checks
     - +6.2 (extracted, new rules)
     - 0
     - +8.3 at FF, +26.6 at SS, both modes
     - 0
     - DRC, LVS, frozen (ports, logic, pins, pin order, outline) pass; 0 banned instances
     - 41,666 cells; IR drop 1.15% (VDD), 1.21% (VSS); 214.9 mW; clock slew 48.9 ps at TT
   * - ``signoff run --release`` on the two tops as ``make signoff`` left them at commit a0a542c (scratch folders): ``voxelizer``, ``voxelizer_eco``; the partitions' release runs above read inputs whose content is unchanged
     - SIGNOFF PASS on each, release bars met (30 and 31 checks)
     - +5.6 (``voxelizer``), +6.2 (``voxelizer_eco``)
     - 0
     - +4.1 and +8.3 at FF
     - 0
     - every check, record met
     - the same figures as each top's sign-off run
   * - ``signoff run --record`` on the four release 1.0 levels as the clean build left them (commit 1e3e3a8, scratch folders), writing ``runs/signoff.csv``
     - SIGNOFF PASS on each (28, 29, 29 and 30 checks)
     - +10.7, +10.8, +5.6, +6.2
     - 0
     - +5.3, +10.0, +4.1, +8.3 at FF
     - 0
     - every check
     - the same figures as each level's sign-off run
   * - ``voxelizer_func_eco``, the functional ECO's first database, fed from the raw ports (commit f501dda)
     - stopped before DRC and the mutants: FAIL electrical (``port_buffers``, 12 ports) and frozen (``except`` naming fill)
     - not kept
     - 0
     - not kept
     - 0
     - equivalence, LVS, gate-level simulation, IR drop pass; DRC not run
     - 30 cells added
   * - ``voxelizer_func_eco``, the functional ECO with its own port buffers (stage at commit 6b98289), full run with ``--record``
     - SIGNOFF PASS (``build/signoff/voxelizer_func_eco``), 30 checks
     - +3.5 (extracted, new rules)
     - 0
     - +10.3 at FF, +25.4 at SS, both modes
     - 0
     - DRC, LVS, equivalence with the patched synthesis, frozen (ports, pins, pin order, outline, placement) pass
     - 49 cells added, 2 removed; 41,713 cells; IR drop 1.15% (VDD), 1.21% (VSS); 214.9 mW; clock slew 48.9 ps at TT
   * - ``signoff run --release`` on ``voxelizer_func_eco``, the same database (commit 6756ef1, ``build/scratch/release_func_eco``)
     - SIGNOFF PASS, release bars met, 31 checks
     - +3.5 (extracted, new rules)
     - 0
     - +10.3 at FF
     - 0
     - every check, record met
     - the same figures as the recorded run
   * - ``make signoff`` from an empty build/ at commit 6756ef1, ``SIGNOFF_SIDE_JOBS=6`` (stopped at the session's end)
     - 12 steps finished with exit 0, none failed, ``top-signoff`` among them (SIGNOFF PASS, 30 checks, on the rebuilt stock top); stopped in ``eco-kit-top`` and ``own-checks``
     - +6.3 (stock top, extracted)
     - 0
     - +4.1 at FF, +6.9 at SS (stock top)
     - not read
     - partition byte for byte equal to the clean build's; stock top with the same cells and places, wires of 60 nets different; DRC 0 and 41,344 cells at the stock top
     - 4 h 11 min to the end of ``window-top``; about 7 h 50 min for the pass
   * - ``make signoff`` part 1 from a fresh clone of commit 7f1d825, build/ empty, defaults, nothing else running (stopped after ``window-top``; ``runs/release_1_1.rst``)
     - 11 steps finished with exit 0, none failed: phases 1 and 2 and the window round; ``partition-signoff`` and ``partition-eco-signoff`` SIGNOFF PASS
     - +10.7 (partition), +10.8 (partition ECO)
     - 0
     - +5.3 at FF (partition), +10.0 at FF (partition ECO)
     - not read
     - partition databases equal byte for byte to the clean build's; stock top equal through the tree, different from global routing on
     - 4 h 21 min to the end of ``window-top``; phase 3 left for part 2
   * - ``make signoff`` part 2, taking up part 1 at commit 7f1d825 on the same build folder, defaults, nothing else running (``runs/release_1_1.rst``)
     - 23 steps with exit 0, none failed (the 11 of part 1 found current); ``top-signoff`` SIGNOFF PASS (30 checks), ``top-eco-signoff`` SIGNOFF PASS (31 checks), ``func-eco-signoff`` SIGNOFF PASS with ``--release`` (31 checks, release bars met)
     - +6.3 (stock top), +6.8 (kit-update top), +2.8 (release 1.1 top)
     - 0
     - +4.1, +8.3 and +10.3 at FF
     - not read
     - stamps: 0 of 231 committed inputs changed, every step of part 1 current; DRC 0 on each top; record 19 of 19 on each top
     - part 2 5 h 19 min; the pass 9 h 40 min in all
   * - Steps of ``make signoff`` by hand from an empty build folder on a new machine, partition at
       14d1663 (its sign-off runs again at aaea1bb), top from the mended RTL at 841cf28, its
       sign-off run at c2f229e (``runs/rejected_write_mend.rst``)
     - partition levels SIGNOFF PASS; stock top SIGNOFF FAIL (26 of 30 checks), ``eco-kit-top``
       stopped
     - +10.7 (partition); -2492.6 in shift at SS (stock top, ``reg_rst_n`` to ``error[0]``)
     - 0 in the functional mode
     - +5.3 at FF (partition), +4.3 at FF (stock top)
     - no overflow
     - 0 on the stock top; slew on 4 pins and port skew 80.6 ps on 7 to 9 registers
     - partition GDS equal byte for byte to release 1.0's; 5 h 17 min to the end of the stock
       top's sign-off run
   * - ``make signoff`` from an empty build folder on a new machine at commit 748eb12, every
       register on a leaf, ``SIGNOFF_SIDE_JOBS=4`` (stopped in ``round-top`` to land before the session's end;
       ``runs/top_branch_registers.rst``)
     - 10 steps finished with exit 0, none failed, through ``window-top``; ``partition-signoff``
       and ``partition-eco-signoff`` SIGNOFF PASS (29 and 30 checks); ``round-top`` and phase 3
       not finished
     - +10.7 (partition), +10.8 (partition ECO)
     - 0
     - +5.3 at FF (partition), +10.0 at FF (partition ECO)
     - not read
     - stock top: 0 port registers outside the window at SS and 9 at FF after ``window-top``
     - 5 h 14 min to the end of ``window-top``
   * - ``make signoff`` begun at 3b22ab0 from an empty build folder on a new machine and taken
       up at 45228a3 on the same folder (``SIGNOFF_SIDE_JOBS=4``; stopped in ``top-eco-signoff``
       to land before the session's end; ``runs/ss_hold_mend.rst``)
     - 17 steps with exit 0, none failed; ``partition-signoff`` and ``partition-eco-signoff``
       SIGNOFF PASS (29 and 30 checks); stock top SIGNOFF PASS (30 checks) after the hold mend at
       SS, and ``own-checks`` exit 0; ``top-eco-signoff`` and ``own-checks-eco`` not finished
     - +10.7 (partition); +11.4 at SS (stock top); +0.7 at SS (kit-update top, sign-off's slack
       before its mends)
     - 0
     - +5.3 at FF (partition), +7.0 at FF and +21.7 at SS (stock top)
     - not read
     - 0 on the stock top; all 1,063 port registers inside the window at SS and FF
     - ``round-top`` 83 min, ``porthold-top`` 78 min, ``top-signoff`` 82 min at 7 jobs
   * - ``make signoff`` from an empty build folder on a new machine, begun at b040156 and moved
       to the head's scripts at 5c40845 before any step read them (``SIGNOFF_SIDE_JOBS=4``;
       stopped at the start of ``round-top`` to land before the session's end; ``runs/mended_pass.rst``)
     - 10 steps with exit 0, none failed, through ``window-top``; ``partition-signoff``
       and ``partition-eco-signoff`` SIGNOFF PASS (29 and 30 checks); ``premend-bench`` pass
     - +10.7 (partition), +10.8 (partition ECO)
     - 0
     - +5.3 at FF (partition), +10.0 at FF (partition ECO)
     - not read
     - partition GDS equal byte for byte to the earlier passes'; stock top: 0 port registers outside the window at SS and 9 at FF after ``window-top``, as at 748eb12
     - 4 h 18 min to the end of ``window-top``

Port registers' window before each round
-----------------------------------------

Each window round prints its first flat measurement before it swaps anything (``clock_window SS``
and ``clock_window FF`` in its log). A later build compares its own first lines with this table
to see a drift. The offsets are from the published insertion of that measurement, and the window
is 15 ps. The round makes at most five passes of one flavour step each and leaves a leaf at the
end of its ladder, so a rebuilt top with a wider spread could miss the window.

.. list-table::
   :header-rows: 1

   * - Build and round
     - Published insertion, SS and FF
     - Before the round, outside at SS
     - Before the round, outside at FF
     - After the round, outside at SS and FF
   * - Kit-update ECO on route 7, ``clock-window-kit-top`` after the ECO's route (recorded at
       commit 8d4191c, ``runs/top_kit_eco.rst``)
     - 532.9 ps, 358.2 ps
     - 142 (-18.8 to +14.2 ps)
     - 171 (-8.7 to +25.4 ps)
     - 0 (-13.7 to +8.1 ps) and 94 (-6.3 to +24.2 ps), 26 swaps
   * - Kit-update ECO of the clean build on the mended stock top, ``eco-kit-top`` (commit 15ea2c2)
     - not kept, since the log was replaced at a0a542c (518.7 ps and 344.9 ps on the new RC
       before the removals)
     - not kept (58, -16.5 to +5.5 ps, before the removals)
     - not kept (1, -6.0 to +16.7 ps, before the removals)
     - 0 (-12.9 to +4.8 ps) and 0 (-3.6 to +13.0 ps), 15 swaps
   * - Stock top of the clean build, ``window-top`` on the database of commit c83f802 (commit
       a0a542c, ``build/make_signoff_a0a542c/window-top.log``)
     - 509.5 ps, 338.6 ps
     - 90 (-17.6 to +4.3 ps)
     - 1 (-6.7 to +15.5 ps)
     - 0 (-12.5 to +3.1 ps) and 0 (-5.2 to +13.8 ps), 17 swaps
   * - Kit-update ECO of the clean build on the windowed stock top, ``eco-kit-top`` after the
       ECO's route (commit a0a542c, ``build/make_signoff_a0a542c/eco-kit-top.log``)
     - 522.7 ps, 348.0 ps
     - 9 (-15.9 to +4.9 ps)
     - 0 (-3.6 to +13.9 ps)
     - 0 (-13.3 to +4.8 ps) and 0 (-3.6 to +13.0 ps), 4 swaps
   * - Stock top of the pass from an empty build/ at commit 6756ef1, ``window-top`` (its
       ``build/make_signoff/window-top.log``; the pass was stopped at the session's end)
     - 509.6 ps, 338.6 ps
     - 102 (-17.7 to +4.2 ps)
     - 1 (-6.8 to +15.4 ps)
     - 0 (-12.6 to +2.9 ps) and 0 (-5.4 to +14.7 ps), 16 swaps
   * - Stock top of part 1 of the pass at commit 7f1d825, ``window-top`` (its
       ``build/make_signoff/window-top.log``)
     - 509.6 ps, 338.6 ps
     - 102 (-17.7 to +4.2 ps)
     - 1 (-6.8 to +15.4 ps)
     - 0 (-12.6 to +2.9 ps) and 0 (-5.4 to +13.6 ps), 17 swaps
   * - Kit-update ECO of part 2 of the pass at commit 7f1d825, ``eco-kit-top`` after the ECO's
       route (its ``build/make_signoff/eco-kit-top.log``)
     - 522.8 ps, 348.0 ps
     - 10 (-15.9 to +4.8 ps)
     - 0 (-3.8 to +13.9 ps)
     - 0 (-13.4 to +4.7 ps) and 0 (-3.8 to +12.8 ps), 4 swaps
   * - Stock top from the mended RTL, ``window-top`` (``runs/rejected_write_mend.rst``)
     - 511.6 ps, 340.7 ps
     - 344 (-24.3 to +84.6 ps)
     - 192 (-11.7 to +99.2 ps)
     - 6 (-14.8 to +66.1 ps) and 189 (-7.7 to +91.9 ps), 38 swaps, 8 leaves left
   * - Stock top from the mended RTL with the clock reach rule and the partition input limit,
       ``window-top`` (build of 45bb478, ``runs/top_closure.rst``)
     - 520.2 ps, 348.6 ps
     - 539 (-26.5 to +48.2 ps)
     - 386 (-9.1 to +54.4 ps)
     - 259 (-17.5 to +41.9 ps) and 264 (-5.2 to +52.8 ps), 55 swaps
   * - The same top, ``round-top`` after the window round (its measurement is the line above):
       1 delay buffer removed, 10 moved, the repair round, then the flavour rounds
     - 517.8 ps, 346.7 ps
     - 242 (-18.5 to +26.0 ps)
     - 237 (-5.0 to +40.7 ps)
     - 202 (-17.5 to +25.9 ps) and 263 (-5.0 to +40.5 ps)
   * - Kit-update ECO of that top after its hold mend, ``clock-window-kit-top`` after the ECO's
       route (build of 93a6746)
     - 525.5 ps, 351.9 ps
     - 173 (-17.1 to +27.6 ps)
     - 250 (-4.5 to +41.8 ps)
     - 207 (-17.5 to +27.7 ps) and 215 (-4.5 to +42.0 ps), 2 swaps
   * - The signed-off stock top of that build, ``round-top`` again with the reach buffers moved
       (``make signoff`` at 6affed8, ``runs/top_reach_round.rst``): 2 delay buffers removed, 4
       moved, 3 reach buffers moved, the repair round, then the flavour rounds
     - 517.8 ps, 346.7 ps before; 517.6 ps, 346.5 ps after the route
     - 202 (-17.5 to +25.9 ps) before the round; 219 (-28.4 to +20.3 ps) after its route
     - 263 (-5.0 to +40.5 ps) before the round; 196 (-4.7 to +34.7 ps) after its route
     - 80 (-15.8 to +20.2 ps) and 196 (-4.7 to +34.1 ps), 6 swaps
   * - Kit-update ECO of that top after its hold mend, ``clock-window-kit-top`` after the ECO's
       route (build of 6affed8)
     - 525.5 ps, 351.9 ps
     - 110 (-14.3 to +21.0 ps)
     - 197 (-4.2 to +35.7 ps)
     - 195 (-20.2 to +21.1 ps) and 191 (-4.2 to +36.2 ps), 4 swaps
   * - Stock top on the spaced tree, ``window-top`` (``make signoff`` at 5796757 and again at 11b88ca,
       ``runs/top_tree_spacing.rst``)
     - 502.8 ps, 332.7 ps
     - 94 (-14.5 to +45.7 ps)
     - 134 (-5.6 to +31.7 ps)
     - 93 (-11.9 to +42.2 ps) and 93 (-4.8 to +30.9 ps), 28 swaps
   * - The same top, ``round-top`` at 11b88ca: 8 delay buffers removed (3 ahead of branch buffers),
       2 reach buffers moved, the repair round, then the flavour rounds
     - 501.0 ps, 331.5 ps after the route
     - 1 (-36.7 to +11.2 ps) after its route
     - 1 (-18.2 to +12.9 ps) after its route
     - 86 (-21.1 to +27.3 ps) and 11 (-12.2 to +18.1 ps), 2 swaps of a branch buffer
   * - Stock top with every register on a leaf, ``window-top`` (``make signoff`` at 748eb12 from
       an empty build folder, ``runs/top_branch_registers.rst``)
     - 500.0 ps, 329.8 ps
     - 28 (-15.8 to +16.0 ps)
     - 53 (-7.0 to +17.6 ps)
     - 0 (-12.5 to +9.9 ps) and 9 (-4.2 to +16.0 ps), 21 swaps, 5 leaves left at the fast end
   * - Kit-update ECO of that top after its hold mend, ``clock-window-kit-top`` after the ECO's
       route (build of 11b88ca)
     - 509.5 ps, 337.1 ps
     - 1 (-40.0 to +10.7 ps)
     - 1 (-21.1 to +12.7 ps)
     - 1 and 1, no swap
   * - Stock top of that pass, ``round-top`` after the window round (``make signoff`` at
       45228a3, taken up on the build begun at 3b22ab0): 5 delay buffers removed, 2 reach buffers
       moved, the repair round, then the flavour rounds
     - 502.4 ps, 331.8 ps after the route
     - 0 (-12.3 to +8.9 ps) after its route
     - 0 (-4.1 to +13.3 ps) after its route
     - 0 and 0, no swap; leaves 41 and 45 left at the fast end
   * - Kit-update ECO of that top, ``eco-kit-top`` after the ECO's route (the same pass)
     - 511.1 ps, 337.6 ps
     - 0 (-12.2 to +9.5 ps) before the ECO's removals; 0 (-12.3 to +9.7 ps) after its route
     - 0 (-4.1 to +14.1 ps) before the ECO's removals; 0 (-4.2 to +10.4 ps) after its route
     - 0 and 0, 3 delay buffers removed, no swap

Records
-------

The records below say what each run decided.

.. toctree::

   partition_place
   partition_clock_tree
   top_place
   partition_route
   top_clock_tree
   top_route
   top_grid
   partition_kit_eco
   top_kit_eco
   partition_hold_repair
   top_clock_moves
   top_leaf_reach
   top_window
   function
   release_1_0
   top_func_eco
   release_1_1
   rejected_write_mend
   top_closure
   top_reach_round
   top_tree_spacing
   top_branch_registers
   ss_hold_mend
   mended_pass
