Top kit-update ECO
==================

The top's stage of the kit-update ECO (``make -f flow/kit/kit.mk eco-kit-top``, variant
``kit_eco``, 4 threads) ran on route 7 after its top ECO, the database that gives SIGNOFF PASS on
the stock kit (``runs/top_route.rst``), with the partition's ECO views (``runs/partition_kit_eco.rst``).
The stock build is signed off at the top, so the ECO starts from its frozen database, but the
clean ``make signoff`` from an empty build/ that issue 12 asks the ECO to start from has not been
run.

Stage
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Extraction of the stock top with the updated rules (``--only parasitics``)
     - 6 min
     - the stock database reads setup +0.4 ps at SS and hold +6.1 ps at FF on the new RC
   * - Flat measurement of the port registers' window on the new RC
       (``clock-removals-kit-top``: context extraction of the partition's ECO under the straps,
       SS and FF side by side)
     - 10 min
     - published insertion 535.0 ps at SS and 360.0 ps at FF; 144 port registers outside the
       15 ps window at SS, 251 at FF; four delay buffers to take out
   * - ECO session (``flow/lib/eco_kit.tcl``): swaps, removals, repair, route
     - 64 min
     - no banned instance; four clock delay buffers removed; repair as below; 590 nets rerouted,
       0 faults, no antenna fault; outline, 792 pins and macros unchanged
   * - Final report and GDS
     - 6 min
     - written from the ECO's database
   * - Clock window rounds (``clock-window-kit-top``): extraction, context, four flat rounds at
       SS and FF, the swaps, final report and GDS again
     - 40 min
     - 26 flavour swaps on 19 leaves; 0 port registers outside at SS, 94 at FF

The ECO session's log, with the flow's own estimate for the new wires:

::

    eco: stock database on the new RC: setup 0.4 ps at SS, hold 6.1 ps at FF, 0 slew and 0 capacitance faults
    eco: 0 banned instances swapped
    eco: 4 clock delay buffers removed
    eco: after the clock delay buffers: setup 0.4 ps at SS, hold 4.6 ps at FF, 0 slew and 0 capacitance faults
    [INFO RSZ-0034] Found 259 slew violations.
    [INFO RSZ-0039] Resized 76 instances.
    [INFO RSZ-0038] Inserted 66 buffers in 183 nets.
    [INFO RSZ-0094] Found 26 endpoints with setup violations.
    [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
    [INFO RSZ-0046] Found 236 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 182 hold buffers.
    eco: after repair: setup 10.1 ps at SS, hold 15.0 ps at FF, 0 slew and 0 capacitance faults
    eco: detailed route left 0 faults
    eco: outline, 792 pins and the macros unchanged

Route 7 has no SLVT flop, since the stock flow now bars them, so the top has nothing to swap:
the new RC alone took setup from +4.1 ps (stock rules) to +0.4 ps, the repair's 10 ps margin and
the removals added the rest of the work.

Instances against the frozen database
-------------------------------------

``make -f flow/kit/kit.mk banned-cells-kit-top eco-diff-top`` on the ECO's final database, the
window's swaps and the setup mend's four (below) included:

::

    banned cells in voxelizer: 0 of 41825 instances (0 xp33, 0 SLVT sequential), 123 cells marked in 15 SS Liberty files
    PASS banned cells
    added: 301
    resized: 113
    removed: 4
    PASS eco diff: outline, 792 pins and 7 macros unchanged

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell types, with counts
   * - Added (301)
     - HB4xp67_R 235 (hold), BUFx3_R 16, BUFx24_R 15, BUFx2_L 9, BUFx3_L 5, HB1xp67_R 4,
       BUFx16f_R 4, BUFx12f_R 3, and 10 more buffers of other sizes
   * - Resized (113)
     - the setup mend's 4 (below), INVx5_R to INVx6_R 42, BUFx12f_L to R 10 and to SL 8 (the window's delay buffers),
       BUFx24_L to SL 6 and to R 2 (the window's leaves), SDFHx1_L to SDFHx2_R 9, BUFx2_L to
       BUFx3_L 9, NOR2x1_R to SL 4, and 19 more
   * - Removed (4)
     - BUFx12f_L 4: the delay buffers of leaves 16, 17, 18 and 120

The nine scan flops that setup repair took from SDFHx1_L to SDFHx2_R leave the top with more RVT
flops against the plan's LVT; the kit bans no RVT cell.

The port registers' clock window
--------------------------------

Stock route 7 puts 164 port registers more than 15 ps from the published insertion at SS and 213
at FF (``signoff/pending``, ``clock_reference``): the drain merge's result registers early at SS,
the edge input's late at FF. A trial in the timer on the stock extraction showed why flavour steps
alone cannot close it: the delay buffer of an early leaf from LVT to RVT moved it +4.6 ps at SS,
the leaf itself +7.7 ps more, but a step to SLVT on a late leaf moved it -6.4 ps at SS and only
-1.6 ps at FF. A late leaf at FF needs a change whose delay falls more at FF than at SS, and its
fanout-one delay buffer is one: 16.9 ps at SS and 10.2 ps at FF. The stage therefore has two
parts.

- Before the route, ``flow/lib/clock_window.py --removals`` takes out the delay buffer of each
  leaf that is late, where the buffer's measured delay at each corner leaves every port register
  of the leaf inside the window at FF and within one flavour step of it at SS. Four qualified
  (leaves 16, 17, 18 and 120). Leaf 19 was kept, since its FF side would have stood at +13.7 ps,
  over the 13 ps that the 2 ps guard leaves. Leaves 24 to 27 were kept because their delay
  buffers take 29.6 to 30.0 ps at SS, which would have left them 30 ps early there.
- After the route, rounds of flavour steps (``clock-window-top``) move each leaf outside the
  window one step along its ladder of delay-buffer and leaf flavours, until none moves:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Published insertion, SS and FF
     - Outside at SS
     - Outside at FF
   * - Stock top, stock rules (``make clock-skew``)
     - 524.7 ps, 352.8 ps
     - 164 (-19.2 to +11.4 ps)
     - 213 (-9.2 to +23.0 ps)
   * - Stock top, new rules, before the ECO
     - 535.0 ps, 360.0 ps
     - 144 (-18.8 to +12.5 ps)
     - 251 (-8.7 to +24.1 ps)
   * - After the ECO's route, round 1
     - 532.9 ps, 358.2 ps
     - 142 (-18.8 to +14.2 ps)
     - 171 (-8.7 to +25.4 ps)
   * - Round 2, 19 swaps
     - 532.9 ps, 358.3 ps
     - 0 (-14.1 to +12.1 ps)
     - 131 (-7.2 to +25.3 ps)
   * - Round 3, 26 swaps, the last
     - 532.9 ps, 358.3 ps
     - 0 (-13.7 to +8.1 ps)
     - 94 (-6.3 to +24.2 ps)

The rounds stopped with seven leaves left, each printed with its reason:

::

    clock_window: left clkbuf_leaf_19_clk_spine_regs (29 port registers, SS +4.2 to +8.2 ps, FF +20.1 to +24.2 ps): at the fast end of its ladder
    clock_window: left clkbuf_leaf_24_clk_spine_regs (40 port registers, SS -13.2 to -8.8 ps, FF +11.1 to +15.7 ps): early at one corner and late at the other
    clock_window: left clkbuf_leaf_27_clk_spine_regs (36 port registers, SS -11.9 to -6.5 ps, FF +13.0 to +18.4 ps): at the fast end of its ladder

The edge input's leaves 19 and 24 to 27 sit at the end of long spine wires, whose delay is the
same at both corners while the partitions' cells, which dominate the figure, are nearly twice as
fast at FF. What is left needs the wire itself shortened or moved to a higher layer, or the
delay buffers sized between their present delay and none, both of which belong to a new clock
tree at the top rather than an ECO.

Sign-off, first run, and the setup mend
---------------------------------------

The first full sign-off run of the ECO (``signoff run signoff/voxelizer_eco.toml --record -j 8``)
failed on slack, by one endpoint, and was stopped once the cause was read:

::

    FAIL  slack        35 of 36 items passed, 240 s
            fail setup/func/SS: -0.001854 ns (at least 0), edge_valid to u_front_end.u_edge_input.skid_record[123]$_DFFE_PP_/D; 1 of 15691 endpoints miss, by 0.001854 ns in all

The capture leaf of that path is leaf 24, which the window's rounds had taken to SLVT in both its
delay buffer and itself to pull it in at FF: the capture clock came 4 ps earlier at SS, and the
input path from ``edge_valid``, timed from the published reference, lost that much. The window and
the path pull the same leaf opposite ways, so the path's logic was made faster instead: a stage
after the window (``setup-mend-kit-top``, ``flow/lib/eco_vt_setup.tcl`` at SS and
``flow/lib/eco_vt_setup_hold.tcl`` at FF, on the window's extraction, which the swaps leave valid)
swaps the slowest logic cells of each path within 3 ps of setup to the next faster flavour of the
same footprint, and takes back any swap that leaves hold through it under 2 ps at FF:

::

    eco: 14 endpoints under 3.0 ps of setup at SS
    eco: u_front_end.u_edge_input.skid_record[123]$_DFFE_PP_/D setup -4.0 ps to 6.7 ps after 1 swaps
    eco: u_front_end.u_edge_input.skid_record[242]$_DFFE_PP_/D setup -1.3 ps to 8.3 ps after 1 swaps
    eco: u_front_end.u_edge_input.skid_record[127]$_DFFE_PP_/D setup -1.2 ps to 8.3 ps after 1 swaps
    eco: u_front_end.u_edge_input.head_record[202]$_DFFE_PP_/D setup 0.5 ps to 32.3 ps after 1 swaps
    eco: 4 swaps kept, 0 taken back for hold

The four swaps (an AO21x1 from RVT to LVT, two of the edge input's placement buffers from LVT to
SLVT and one hold buffer from RVT to LVT) took the flow's worst setup at SS from -4.0 ps to +8.0
ps, with the worst hold at FF at +9.4 ps. The flow read the miss 2 ps worse than sign-off did.

Sign-off, second run
--------------------

The full run on the mended database (``signoff run signoff/voxelizer_eco.toml --record -j 10``,
into ``build/signoff/voxelizer_eco``, 53 minutes) gives the verdict:

::

    PASS  slack        36 of 36 items passed, 223 s
    PASS  frozen       5 of 5 items passed, 316 s
    PASS  ir           2 of 2 items passed, 1711 s
    PASS  mutants      2 of 2 items passed, 2643 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS voxelizer_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Stock route 7 after its ECO, stock kit
     - Kit-update ECO, updated kit
   * - Setup at SS, functional
     - +4.1 ps
     - +10.1 ps (``edge_data[120]`` into ``head_record[120]``)
   * - Hold at FF, both modes
     - +6.2 ps
     - +9.4 ps
   * - Hold at SS, both modes
     - +2.6 ps
     - +20.0 ps
   * - Power at TT, sustained workload
     - 214.4 mW
     - 214.8 mW
   * - Frozen ports, pins, pin order, outline, logic
     - (stock)
     - 0 changes each
   * - DRC, LVS, routing, grid, equivalence, gate-level simulation, mutants, coverage
     - pass
     - pass

The ECO configuration's IR check in this run still took the 63 single feed points of route 6's
time (VDD 1.96%, VSS 1.94%, limit 2%), where the stock configuration takes the 1,890 and 1,680
points under the 16 um pads. The ECO configuration now takes the stock feed points
(``make bump-feeds-check TOP_CONFIG_TOML=signoff/voxelizer_eco.toml`` matches them to the grid),
and an ``--only ir`` run on the same database (``build/signoff/voxelizer_eco.ir``, 17 minutes)
reads the drop with them:

::

    PASS  ir           2 of 2 items passed, 1002 s
    drop/VDD pass 1.1444 % (at most 2), 8.01 mV at u_partition_sw (61.56, 61.377)
    drop/VSS pass 1.1876 % (at most 2), 8.31 mV at u_partition_ne (196.656, 281.367)

The stock top reads 1.14% and 1.19% with the same points, so the ECO's heavier wires and its
0.4 mW more power leave the drop as it was, within review T5's 2%.

Own checks on the ECO
---------------------

``make own-checks-eco`` (the ECO's databases, sign-off netlists and extraction, the partition's ECO
extracted under the straps with the updated rules, insertion limit 595 ps):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush
     - pass: partition 16 chains, 4,294 flops; top 84 chains, 23,972 flops
   * - Flat setup at SS, ports from the ECO's published insertion
     - +10.9 ps (partition boundaries +51.6 to +148.3 ps)
   * - Flat hold at FF
     - +9.4 ps (partition boundaries +19.7 to +34.6 ps)
   * - Published insertion
     - 532.9 ps at SS, 358.3 ps at FF
   * - Port registers within 15 ps of it
     - all 1,062 at SS (-13.7 to +8.1 ps); 94 outside at FF (-6.3 to +24.2 ps): fails
   * - Flat insertion and skew at SS
     - 579.4 ps (limit 595 ps), 60.7 ps (limit 100 ps)
   * - SLVT share
     - top 5.1% (2,146 of 41,825 cells), partition 15.3%
   * - Partition utilization
     - 54.6%
   * - Banned instances
     - 0 at both levels
   * - Feed points of the ECO configuration
     - 1,890 VDD and 1,680 VSS points match the grid

Sign-off, third run
-------------------

The full run was then repeated with the corrected configuration on the same database
(``signoff run signoff/voxelizer_eco.toml -j 12``, into ``build/signoff/voxelizer_eco``, 48
minutes), so that one run judges every check with the pads' feed points and compares its figures
with the rows the second run recorded:

::

    PASS  ir           2 of 2 items passed, 1954 s
            note: static, with ideal supplies: VDD at the 1890 points of power.sources; VSS at the 1680 points of power.sources
    PASS  drc          3 of 3 items passed, 2873 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS voxelizer_eco: 31 passed; not applicable: antenna, rebuilt, faults

IR drop reads 1.14% on VDD and 1.19% on VSS, as in the ``--only ir`` run.


Clean make signoff
------------------

The clean run's top ECO (``eco-kit-top``, commit 15ea2c2, eight threads) started from the
clean build's stock top after its leaf move (``runs/top_leaf_reach.rst``), with the partition's
ECO views. From its log and ``make own-checks-eco``:

::

    eco: stock database on the new RC: setup -6.7 ps at SS, hold 4.6 ps at FF, 0 slew and 0 capacitance faults
    eco: 0 banned instances swapped
    clock_window SS: figure 518.7 ps, 1062 port registers on 45 leaves, -16.5 to 5.5 ps, 58 outside 15 ps
    clock_window FF: figure 344.9 ps, 1062 port registers on 45 leaves, -6.0 to 16.7 ps, 1 outside 15 ps
    eco: 2 clock delay buffers removed
    eco: 0 clock delay buffers moved towards their input wires' midpoints
    eco: after repair: setup 10.4 ps at SS, hold 15.0 ps at FF, 0 slew and 0 capacitance faults
    eco: detailed route left 0 faults
    clock_window SS: 15 flavour swaps applied
    clock_window SS: figure 522.8 ps, 1062 port registers on 45 leaves, -12.9 to 4.8 ps, 0 outside 15 ps
    clock_window FF: figure 348.1 ps, 1062 port registers on 45 leaves, -3.6 to 13.0 ps, 0 outside 15 ps
    eco: u_front_end.u_edge_input.skid_record[198]$_DFFE_PP_/D setup -9.6 ps to 4.0 ps after 1 swaps
    added: 304      (217 HB4xp67_R, 13 HB1xp67, 74 buffers BUFx2 to BUFx24)
    resized: 92     (48 INVx5_R to INVx6_R, 12 BUFx12f_L to _R, 9 BUFx2_L to BUFx3_L, 6 SDFHx1_L to SDFHx2_R, ...)
    removed: 2      (the delay buffers of leaves 129 and 26)
    PASS eco diff: outline, 792 pins and 7 macros unchanged

No move was chosen: on the mended stock top the edge input's west leaves were no longer late at
FF (one port register outside, on leaf 129, whose delay buffer was removed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock top, stock kit (sign-off)
     - Stock top on the new RC (ECO session)
     - ECO (sign-off on the updated kit)
   * - Setup at SS
     - +3.0 ps
     - -6.7 ps
     - +7.3 ps
   * - Hold at FF
     - +2.7 ps
     - +4.6 ps
     - +8.3 ps (+26.7 ps at SS)
   * - Port registers outside the window, SS and FF
     - 90 and 1
     - 58 and 1 (flat, new RC)
     - 0 and 0 (``make own-checks-eco``)
   * - Flat setup at SS, flat hold at FF
     - +20.7 ps, +2.7 ps
     - not run
     - +21.5 ps, +8.3 ps
   * - IR drop, VDD and VSS
     - 1.14%, 1.19%
     - not run
     - 1.15%, 1.21%
   * - Power at TT
     - 214.6 mW
     - not run
     - 214.9 mW

The ECO's sign-off run (``signoff run signoff/voxelizer_eco.toml``) gives SIGNOFF PASS with 31
checks passed, its frozen ports, logic, pins, pin order and outline unchanged.

Clean make signoff, on the windowed stock top
---------------------------------------------

At commit a0a542c the stock flow gained its own window round (``runs/top_window.rst``), so the
stock top's database changed (17 flavour swaps) and ``make signoff`` made the top's ECO again from
it (``eco-kit-top``, 82 min at eight threads), with the same partition ECO views. From its log
and ``make own-checks-eco``:

::

    eco: stock database on the new RC: setup 4.5 ps at SS, hold 6.0 ps at FF, 0 slew and 0 capacitance faults
    eco: 0 banned instances swapped
    clock_window SS: figure 518.8 ps, 1062 port registers on 45 leaves, -11.9 to 3.8 ps, 0 outside 15 ps
    clock_window FF: figure 344.9 ps, 1062 port registers on 45 leaves, -4.6 to 15.0 ps, 0 outside 15 ps
    eco: 2 clock delay buffers removed
    eco: 0 clock delay buffers moved towards their input wires' midpoints
    eco: after repair: setup 16.5 ps at SS, hold 15.0 ps at FF, 0 slew and 0 capacitance faults
    eco: detailed route left 0 faults
    clock_window SS: figure 522.7 ps, 1062 port registers on 45 leaves, -15.9 to 4.9 ps, 9 outside 15 ps
    clock_window SS: 4 flavour swaps applied
    clock_window SS: figure 522.7 ps, 1062 port registers on 45 leaves, -13.3 to 4.8 ps, 0 outside 15 ps
    clock_window FF: figure 348.0 ps, 1062 port registers on 45 leaves, -3.6 to 13.0 ps, 0 outside 15 ps
    eco: u_front_end.u_edge_input.skid_record[198]$_DFFE_PP_/D setup -9.4 ps to 4.2 ps after 1 swaps
    eco: 3 swaps kept, 0 taken back for hold
    added: 324      (237 HB4xp67_R, 13 HB1xp67, 74 buffers BUFx2 to BUFx24)
    resized: 79     (48 INVx5_R to INVx6_R, 9 BUFx2_L to BUFx3_L, 6 SDFHx1_L to SDFHx2_R, ...)
    removed: 2      (the delay buffers of leaves 129 and 26)
    PASS eco diff: outline, 792 pins and 7 macros unchanged

On the new RC the windowed stock top had every port register inside the window, but the
removal rule, which acts on leaves late at FF with room at SS, still took out the delay buffers
of leaves 26 and 129 (+9.0 to +13.8 ps and +15.0 ps at FF). Without its buffer leaf 26 came out
early at SS after the route, 9 of its registers down to -15.9 ps; one flavour step on its other
delay buffer brought them back, and three steps made leaves 126 and 27 earlier at FF. Leaf 129,
now -13.3 ps at SS and +6.9 ps at FF, stayed inside the window; its flavours are off the
ladder, so the rounds left it as it was.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock top, stock kit (sign-off)
     - Stock top on the new RC (ECO session)
     - ECO (sign-off on the updated kit)
   * - Setup at SS
     - +5.6 ps
     - +4.5 ps
     - +6.2 ps
   * - Hold at FF
     - +4.1 ps
     - +6.0 ps
     - +8.3 ps (+26.6 ps at SS)
   * - Port registers outside the window, SS and FF
     - 0 and 0
     - 0 and 0 (flat, new RC)
     - 0 and 0 (``make own-checks-eco``)
   * - Published insertion, SS and FF
     - 509.6 ps, 338.7 ps
     - 518.8 ps, 344.9 ps
     - 522.7 ps, 348.0 ps
   * - Flat setup at SS, flat hold at FF
     - +20.7 ps, +4.1 ps
     - not run
     - +21.5 ps, +8.3 ps
   * - Insertion and skew at SS
     - 558.5 ps, 44.2 ps
     - not run
     - 572.4 ps, 46.7 ps
   * - IR drop, VDD and VSS
     - 1.14%, 1.19%
     - not run
     - 1.15%, 1.21%
   * - Power at TT
     - 214.6 mW
     - not run
     - 214.9 mW

The ECO's sign-off run (``signoff run signoff/voxelizer_eco.toml``, 56 min) gives SIGNOFF PASS
with 31 checks passed, its frozen ports, logic, pins, pin order and outline unchanged, clock slew
48.9 ps at TT, and 0 banned instances. Every ECO own check passes (``make own-checks-eco``, exit 0).
