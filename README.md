# Voxelizer

A swept-volume voxelizer for a manipulator motion-planning accelerator. It takes edges of a
seven-joint arm as 256-bit records on its west port, interpolates up to 32 poses an edge, chains
eight body transforms a pose and sets the surface voxels of every body in a 64x64x64 occupancy
grid, which it returns and clears as a 256-bit stream on its east port. A request-and-acknowledge
register port on its own clock loads templates, link constants and the sine table. The block is
written in SystemVerilog for ASAP7 at 1.1 GHz at SS (0.63 V, 100 C): a top, `voxelizer`, with 3
SRAMs, around four hardened copies of `voxel_partition`, each with 5 SRAMs.

![Top after routing, from its GDS: the partitions' contents and the supply grid](runs/voxelizer_gds.png)

## Release 1.0

**Release 1.0 is declared at this commit.** Its RTL, constraints, flow and scripts are those of
commit a0a542c, at which the clean `make signoff` ended with exit 0: every step passed, with
SIGNOFF PASS from the sign-off command on all four levels and every one of the project's own
checks passing, on the stock kit and on the kit-update ECO. The commits after a0a542c change
only the README, `doc/`, `runs/` and `signoff/pending`.

- **Stock partition, `voxel_partition`: SIGNOFF PASS.** Setup +10.7 ps at SS, hold +5.3 ps at FF
  in both modes, IR drop 0.69%, 42.7 mW, 23,417 cells at 54.9%.
- **Stock top, `voxelizer`: SIGNOFF PASS**, 30 checks. Setup +5.6 ps at SS, hold +4.1 ps at FF
  and +7.2 ps at SS in both modes, clock slew 47.5 ps at TT, IR drop 1.14% (VDD) and 1.19% (VSS)
  against 2%, DRC and LVS clean, 214.6 mW. Flat timing across the hierarchy: setup +20.7 ps at
  SS, hold +4.1 ps at FF. Published clock insertion 509.6 ps at SS and 338.7 ps at FF, with all
  1,062 stream port registers within 15 ps of it at both corners.
- **Partition after the kit-update ECO: SIGNOFF PASS** on the updated kit. Setup +10.8 ps, hold
  +10.0 ps at FF, IR drop 0.70%, 0 banned instances, two cells resized.
- **Top after the kit-update ECO: SIGNOFF PASS**, 31 checks, on the updated kit. Setup +6.2 ps at
  SS, hold +8.3 ps at FF and +26.6 ps at SS, clock slew 48.9 ps, IR drop 1.15% and 1.21%,
  214.9 mW; ports, logic, pins, pin order and outline frozen; 0 banned instances. Flat timing of
  the ECO hierarchy: setup +21.5 ps at SS, hold +8.3 ps at FF; published insertion
  522.7 ps at SS and 348.0 ps at FF, with every stream port register within 15 ps.
- **`signoff run --release`: SIGNOFF PASS with the release bars on all four levels**, quoted in
  "Release runs" below.

What is not met stands in `signoff/pending`: the stock partition's hold margin alone (+5.3 ps at
FF, inside the 4 to 6 ps that flat timing costs a block's inside, not above it; inside the
partitions, flat hold reads +10.1 ps). It is a project target, not a sign-off limit, and it is
listed under "Open items" with the three attempts made on it. Timing figures rest on the SRAMs'
typical-only views, with 10% derates, so they are estimates.

How the run was made: it began with build/ emptied at 08:55 UTC on 2026-12-25 at commit 4dece90.
Its steps take about seven hours end to end, more than one working session, so it ran over three
sessions and was taken up again by `make signoff` at commits 2cf660c, c83f802, 15ea2c2 and
a0a542c ("Clean make signoff" below gives each step's commit). `make signoff` redoes a stage
only when its inputs' content has changed and reruns a sign-off run only when its configuration
or an input it read has changed. At a0a542c it added the stock top's window round and redid
every step after it: the top's sign-off run, own checks and hand-off, and the top's kit-update
ECO with its sign-off run, own checks and hand-off. A further pass at 69e7fd3 found every stage
and sign-off run current, so the databases are those that the released files give; its own
checks gave the same figures, and it too ended with exit 0. The run was not made in one
uninterrupted pass.

The RTL is frozen (the plan, RTL freeze). Since the freeze, two changes were made, for a timing
report and a simulation report: the edge input's queue count takes the accept signal as a late
select (commit 20d914f), and the assertions arm after three edges in reset (commit 3a81f43, from
the top's gate-level simulation). The partition measures 123.12 um square (15,159 um2), with
3,768.5 um2 of standard cells at 54.9% utilization, and the die 258.228 x 342.36 um (88,407 um2).

## Targets and results

Figures come from the clean `make signoff` (build/ emptied at 08:55 UTC on 2026-12-25): its
sign-off runs in `build/signoff/NAME` and its own checks in `build/make_signoff/own-checks.log`
and `own-checks-eco.log`, with the commit at which each step ran in "Clean make signoff" below.
The partition's runs read its database as of commit 4dece90 with its hold ECO (2cf660c); the
top's read the rebuilt top with its ECO (c83f802) and its window round (a0a542c), and the top
ECO's read the kit-update ECO made on that top at a0a542c.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained sets a cycle, 32-pose edges, drains included | at least 3.4 (3.2 at queue depth 4) | 3.72 at depth 4 | top sign-off run, bench `workload` |
| Sets a cycle while sets flow | reported | 3.83 | the same |
| Sets a cycle, 8-pose edges | reported | 3.40 | the same |
| Coverage, lines and branches | 90% | top 100% and 100% (one exclusion), partition 100% and 100% | both sign-off runs |
| Mutants caught at the top, all and control | 85%, 70% | 97% (29 of 30), 85% (17 of 20) | top sign-off run |
| Mutants caught at the partition, all and control | 85%, 70% | 100% (30 of 30), 95% (19 of 20) | partition sign-off run |
| Partition setup at SS | 0 ps | +10.7 ps | partition sign-off run |
| Partition hold at FF | at least 4 to 6 ps for flat timing | +5.3 ps alone, both modes (lane input `port_set[1]`); inside the four copies in flat timing +10.1 ps | partition sign-off run; `make flat-timing` |
| Partition DRC, LVS, equivalence, gate-level simulation | clean | pass | partition sign-off run |
| Partition IR drop | 1% (0.9% budgeted) | 0.69% | partition sign-off run |
| Partition power, top workload | reported | 42.7 mW | partition sign-off run |
| Partition outline | 14,900 to 15,400 um2 | 15,159 um2 | partition sign-off run |
| Partition utilization | 54% | 54.9% (23,417 cells) | `make utilization` |
| Partition clock latency and skew inside | 220 ps planned | 263 ps mean at SS, 25.3 ps skew | partition sign-off run |
| Partition SLVT share | at most 28% | 17.3% (4,057 of 23,417 cells) | `make slvt-share` |
| Partition under the top's straps | move of at most 3 ps, else flat timing takes it | setup moved 5.6 ps at SS, so flat timing takes the strapped SPEFs; hold at most 1.2 ps | `make context-extraction` |
| Scan chains | at most 400 flops | partition 16 chains, 4,294 flops; top 84 chains, 23,972 flops, flushed | `make scan-flush-partition scan-flush-top` in own checks, floorplan check |
| Four-state reset simulation | no unknown control output | pass (677 cycles, `edge_ready` high at cycle 263) | `make fourstate` |
| Top cells | about 16,000 | 39,768 at synthesis, 41,344 placed | top sign-off run |
| Top die | at most 89,000 um2 | 88,407 um2 | top sign-off run |
| Top detailed route | clean | 0 violations | top sign-off run |
| Top equivalence, rtl, gate-level simulation | pass | pass | top sign-off run |
| Top setup at SS, extracted | 0 ps | +5.6 ps (`edge_valid` into the edge input's skid register) | top sign-off run |
| Top hold, extracted, both modes | 0 ps | +4.1 ps at FF (edge queue SRAM write data), +7.2 ps at SS | top sign-off run |
| Top clock slew at TT | 60 ps | 47.5 ps (first build: 64.4 ps at six pins of leaf 19, mended by the top ECO) | top sign-off run, `runs/top_leaf_reach.rst` |
| Top port skew, electrical | pass | pass (port skew 27.6 ps at FF) | top sign-off run |
| Top IR drop | 2% (1.8% budgeted) | VDD 1.14%, VSS 1.19% | top sign-off run |
| Top DRC, LVS, routing, grid | clean | pass | top sign-off run |
| Top power, sustained workload | reported | 214.6 mW at TT with the four partitions | top sign-off run |
| Flat setup at SS across the hierarchy, ports from the published insertion | 0 ps | +20.7 ps (partition boundaries +98.6 to +136.0 ps) | `make flat-timing` |
| Flat hold at FF across the hierarchy | 0 ps | +4.1 ps (partition boundaries +22.6 to +28.2 ps, inside +10.1 ps) | `make flat-timing` |
| Published clock insertion | reported | 509.6 ps at SS, 338.7 ps at FF (mean clk arrival over 23,893 registers, flat, without derate) | `make clock-skew` |
| Stream port registers within 15 ps of it | all | all 1,062 at SS (-12.5 to +3.1 ps) and at FF (-5.2 to +13.8 ps), after the window round (before it: 90 outside at SS, 1 at FF) | `make clock-skew`; `runs/top_window.rst` |
| Flat clock insertion and skew | 580 ps, 100 ps | 558.5 ps and 44.2 ps at SS, over 23,893 registers | `make clock-skew` |
| Top SLVT share | at most 28% | 5.1% (2,119 of 41,344 cells) | `make slvt-share` |
| Hand-off views, stock | build and load back | both levels pass; the fault test rejects an empty SPEF and a LEF without `scan_en` | `make -f flow/handoff.mk handoff handoff-check handoff-check-fault` |
| Scan reorder guard | a sound reorder passes, a faulty one is stopped | pass, and its fault target rejects the faulty one | `make scan-reorder` in own checks |
| Partition after the kit-update ECO | SIGNOFF PASS on the updated kit | SIGNOFF PASS; setup +10.8 ps, hold +10.0 ps at FF, IR 0.70%, 42.7 mW, 0 banned instances; 0 added, 2 resized, 0 removed | partition ECO sign-off run; `make own-checks-eco` |
| Top after the kit-update ECO | SIGNOFF PASS on the updated kit | SIGNOFF PASS, 31 checks; setup +6.2 ps at SS, hold +8.3 ps at FF (+26.6 ps at SS), clock slew 48.9 ps, IR VDD 1.15% and VSS 1.21% on its own power, 214.9 mW; frozen ports, pins, pin order, outline and logic unchanged; 0 banned instances; 324 added, 79 resized, 2 removed | top ECO sign-off run; `make own-checks-eco`; `runs/top_kit_eco.rst` |
| Flat timing of the ECO hierarchy | 0 ps | setup +21.5 ps at SS, hold +8.3 ps at FF (partition boundaries +21.3 to +39.0 ps) | `make own-checks-eco` |
| ECO published insertion and window | within 15 ps | 522.7 ps at SS, 348.0 ps at FF; all 1,062 port registers inside at SS (-13.3 to +4.8 ps) and at FF (-3.6 to +13.0 ps) | `make own-checks-eco` |
| ECO clock insertion and skew | 595 ps, 100 ps | 572.4 ps and 46.7 ps at SS | `make own-checks-eco` |
| ECO scan flush, SLVT share, utilization, banned instances | pass, 28%, 54%, none | pass (16 and 84 chains), top 5.1%, partition 17.3%, 54.9%; 0 banned at both levels | `make own-checks-eco` |
| Hand-off views, kit-update ECO | build and load back | both levels pass (0 of 2 levels failed) | `make -f flow/handoff.mk handoff handoff-check HANDOFF_VARIANT=kit_eco` |

Timing figures rest on the SRAMs' typical-only views, with 10% derates, so they are estimates.
`runs/` holds the table of runs and a record of each run that decided something, and the layout
pictures drawn from the GDS of the clean build's stock databases as released, after the top's
window round (`make -f scripts/pictures.mk pictures`, redrawn at commit a0a542c's build); the
placement and route pictures are of earlier builds.

## Clean make signoff

The steps of the clean run from an empty build/, as each taking-up's `build/make_signoff/steps.tsv`
listed them (exit status and time of the run that finished each; the pass at a0a542c is kept in
`build/make_signoff_a0a542c/`), with what each gave. Steps run side by side where they do not
read each other's results (`scripts/make_signoff.sh`). The pass at a0a542c ended with `make
signoff: 0 steps failed` and exit 0.

| Step | Exit, time | Commit | Result |
| --- | --- | --- | --- |
| `finish-partition` | 0, 52 min | 4dece90 | partition rebuilt from RTL to GDS (run alone first); the flow's final report reads setup -0.56 ps |
| `eco-hold-partition` | 0, 24 min | 2cf660c | 79 threshold swaps for hold checked for setup, then the repair round: setup -8.9 ps at SS on sign-off's extraction after the swaps, +7.2 ps after repair (two cells resized), no delay cell needed, route with 0 faults |
| `views-partition` | 0, 2 min | 2cf660c | LEF and Liberty, one corner a session |
| `partition-signoff` | 0, 71 min; again 37 min | 2cf660c; c83f802 | SIGNOFF PASS: setup +10.7 ps at SS, hold +5.3 ps at FF in both modes, IR 0.69%, 42.7 mW, 23,417 cells, 54.9%, latency 263 ps, skew 25.3 ps. Run again on the same database after taking the run up had merged its GDS anew (a dated merge, so the first run counted as stale), with the same figures |
| `finish-top` | 0, 103 min | 2cf660c | top from synthesis to GDS against the new partition views |
| `eco-top` | 0, 58 min; again 46 min | 2cf660c; c83f802 | first: no reset-port shift path within 10 ps of hold, nothing added. Then, after the first sign-off run: six edge input registers moved from leaf 19 to leaf 20, five delay cells for hold, route with 0 faults |
| `window-top` | 0, 36 min | a0a542c | the stock top's window round (new at a0a542c, after the own checks had failed on the window): 17 flavour swaps on 16 leaves, 0 port registers outside at SS and FF in the flow's flat measurement (from 90 and 1); no setup endpoint under 3 ps, so no mend swap (`runs/top_window.rst`) |
| `kit-partition` | 0, 39 min | 2cf660c | kit update, the partition's ECO (0 banned instances, two cells resized; setup +9.1 ps and hold +10.0 ps in the session) and its views |
| `partition-eco-signoff` | 0, 82 min; again 35 min | 2cf660c; c83f802 | SIGNOFF PASS on the updated kit: setup +10.8 ps, hold +10.0 ps at FF, IR 0.70%, 42.7 mW, frozen pass, 0 banned instances. Run again on the same database when the kit update had been written anew (its compressed Liberty is dated), with the same figures |
| `top-signoff` | 1, 60 min; then 0, 52 min; then 0, 53 min | 2cf660c; c83f802; a0a542c | first **SIGNOFF FAIL on clock slew at TT alone** (64.4 ps at six pins of leaf 19, `runs/top_leaf_reach.rst`); on the mended top SIGNOFF PASS (setup +3.0 ps, hold +2.7 ps at FF); after the window round **SIGNOFF PASS**, 30 checks: setup +5.6 ps, hold +4.1 ps at FF and +7.2 ps at SS, slew 47.5 ps, IR 1.19%, 214.6 mW |
| `own-checks` | 2, 36 min; then 0, 37 min | c83f802; a0a542c | first every check passed but the port registers' window (90 outside at SS, 1 at FF); after the window round every check passes: flat setup +20.7 ps, flat hold +4.1 ps, window 0 outside at SS and FF, insertion 558.5 ps, skew 44.2 ps |
| `handoff` | 0, 3 min; again 4 min | c83f802; a0a542c | GDS, LEF, Liberty at three corners, netlist, SPEF per corner and SDC by mode for both levels, loaded back (0 of 2 levels failed); the fault test rejects the damaged copies |
| `eco-kit-top` | stopped once in its route; then 0, 80 min; again 0, 82 min | 2cf660c; 15ea2c2; a0a542c | on the stock top as it was at 15ea2c2: 58 port registers outside the window at SS and 1 at FF on the new RC, repair from -6.7 ps to +10.4 ps, 15 flavour swaps, one setup swap. Again on the windowed stock top at a0a542c: no banned instance; 0 outside on the new RC (518.8 ps at SS, 344.9 ps at FF); two delay buffers removed (leaves 26 and 129, late at FF), none moved; repair took setup from +4.5 ps to +16.5 ps and hold at FF from +6.0 ps to +15.0 ps (73 cells on a new master), no delay cell; route with 0 faults; flavour rounds (4 swaps) left all 1,062 inside at SS and FF in the flow's measurement; three threshold swaps for setup (`skid_record[198]` from -9.4 ps to +4.2 ps), all kept for hold |
| `top-eco-signoff` | 0, 53 min; again 0, 56 min | 15ea2c2; a0a542c | first SIGNOFF PASS with setup +7.3 ps; on the ECO of the windowed top **SIGNOFF PASS** on the updated kit, 31 checks: setup +6.2 ps, hold +8.3 ps at FF and +26.6 ps at SS, slew 48.9 ps, IR 1.15% and 1.21%, 214.9 mW, frozen pass |
| `own-checks-eco` | 0, 42 min; again 0, 28 min | 15ea2c2; a0a542c | every check passes: flat setup +21.5 ps and hold +8.3 ps, window 0 outside at SS and FF (522.7 ps and 348.0 ps), insertion 572.4 ps, skew 46.7 ps, 0 banned instances, 324 added, 79 resized, 2 removed at the top |
| `handoff-eco` | 0, 4 min; again 3 min | 15ea2c2; a0a542c | the same views from the ECO databases, loaded back (0 of 2 levels failed) |

Taking the run up twice showed three ways in which a finished step was redone for no change of
content, each now mended: the partition's views were written again, newer than the top's
synthesis, and make began to rebuild the top (stopped within four minutes; the top's synthesis
came out byte for byte the same, and its stage dates were put back); ORFS merges a GDS again at
every `finish`, dated, so that sign-off runs reading it counted as stale; and the kit update was
written again, its Liberty gzip-dated. The views and the top ECO now run again only when their
inputs or settings change, stock GDS files get fixed header dates (`scripts/gds_dates.py`), and
the kit update runs only when its script changes.

A further `make signoff` at commit 69e7fd3 (records only since a0a542c) found every flow stage,
ECO and sign-off run current and did not redo them (each 0 to 44 s), ran the own checks again
with the same figures (`own-checks` exit 0 in 40 min, `own-checks-eco` exit 0 in 31 min), checked
the hand-off views of both builds, and ended with `make signoff: 0 steps failed`, exit 0.

## Release runs

`signoff run CONFIG --release --out build/scratch/...` on each level's databases as `make
signoff` left them at commit a0a542c, each in a folder of its own, not as a step of `make
signoff`. The two tops were run on the databases after the window round; the two partitions'
databases did not change at a0a542c, and their release runs, made after the run had reached
commit 15ea2c2, still read inputs of unchanged content (every input that their reports list has
the digest that the command read).

| Level | Verdict | Release bars | Checks passed |
| --- | --- | --- | --- |
| `voxel_partition` | SIGNOFF PASS | met | 29 |
| `voxel_partition_eco` | SIGNOFF PASS | met | 30 |
| `voxelizer` | SIGNOFF PASS | met | 30 |
| `voxelizer_eco` | SIGNOFF PASS | met | 31 |

The tops' lines, as the command printed them:

    SIGNOFF PASS voxelizer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS voxelizer_eco: 31 passed; not applicable: antenna, rebuilt, faults

## Open items

- The stock top's port registers' window is met by a round after routing, not by the tree: the
  spine's leaves are balanced on the flow's estimated clock wires, whose delay the long wires
  keep at FF while the partitions' cells, most of the figure, are nearly twice as fast there.
  On the clean build 90 port registers lay outside the window at SS and 1 at FF until
  `window-top` (17 flavour swaps) brought every one inside (`runs/top_window.rst`). The round
  has at most five rounds of one flavour step each, and a leaf at the end of its ladder is left
  and listed, so a rebuilt top with a wider spread would fail the own check again.
  `clock-round-top`, which also removes and moves delay buffers and routes them, is not a step
  of `make signoff` and has had only its measurement, on route 7.
- Partition hold margin (`signoff/pending`, `partition_hold_margin`): the rebuilt partition has
  +5.3 ps at FF alone (lane input `port_set[1]` with its 0 ps input delay), inside the 4 to 6 ps
  that flat timing costs a block's inside, not above it. In flat timing across the die the
  partitions' inside paths read +10.1 ps and flat hold passes. Its clock latency is still 263 ps
  against the plan's 220 ps, and its M6 pins are as before (review G1).
- The flow's own hold repair does not see the shift constraints; the top ECO mends the reset
  ports' shift hold when it is missed (route 7: -23.6 ps before, +2.6 ps after). The clean run's
  top had no such path within 10 ps.
- The tree builder gave leaf 19 registers 40 um from its driver; the top ECO moves them after
  routing (`runs/top_leaf_reach.rst`). The tree's own clustering is not changed, so a rebuilt top
  may again need the move, which the ECO makes wherever a clock pin reads over 50 ps at FF.
- The partition's hold ECO leaves flops at RVT, where the plan keeps flops at LVT, and the top's
  kit-update ECO took six scan flops from SDFHx1_L to SDFHx2_R. The flow bars SLVT flops.
- Route 7's M7 straps over a partition were 22 pairs from 7.56 um, one pair short of symmetric
  about the centre line at the far edge; the context extraction measures each orientation as
  built.
- One coverage exclusion (the transform chain's WAIT state) is given with its reason. The
  surviving mutants that no port can show are argued in the verification plan.
- The top's cell count is 2.5 times the statement of work's estimate, mainly the crossbar lanes,
  the drain buffers and the transform unit's multipliers.

## Building

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus, KLayout, Python 3, and Debian's `rumur` for the protocol models.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, mutants and coverage of the top, lock, design, bench and coverage of the partition, early sign-off of both levels, the partition through global placement with the flow gate, the floorplan and scan check and its fault test |
| `make signoff` | Every level from RTL to GDS, views, the sign-off command on both levels, the project's own checks and their fault tests and the hand-off views; then the kit update, the ECO of both levels, the sign-off command on both ECO levels, the own checks on the ECO and its hand-off views (hours, outside CI). Steps that do not read each other's results run side by side (`scripts/make_signoff.sh`); each step's log and exit status are in `build/make_signoff/`. A stopped run is taken up by the next `make signoff`: flow stages are redone only when their inputs' content changed, and a sign-off run whose configuration, pending lists and every input it lists in its report are unchanged is not run again (`scripts/signoff_unchanged.py`) |
| `make own-checks` | Four-state reset simulation, scan flush of both levels, the scan reorder's guard, flat timing at SS and FF, the published clock insertion with the port registers' window, clock insertion and skew, SLVT share, utilization, the bumps' feed points, each with its fault target |
| `make lint` | Verilator lint of the whole RTL |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the Murphi models (outside CI, about five minutes at four threads) |
| `make -f flow/Makefile finish-partition views-partition` | Partition to GDS and its timing views, one corner a session |
| `make -f flow/Makefile finish-top` | Top from synthesis to GDS, after the partition |
| `make -f flow/Makefile eco-hold-partition` | The partition's hold ECO on its routed database: threshold swaps, then the repair round with delay cells on the stock kit (part of `make signoff`) |
| `make -f flow/Makefile eco-top` | The top's ECO on its routed database: delay cells for hold at the reset synchronizers, a named port register's leaf, and registers at the far end of a long clock leaf moved to the nearest leaf (part of `make signoff`) |
| `make ir-estimate`, `make bump-feeds-check` | The top's static drop on a placed database before sign-off, and the bumps' feed points against the grid |
| `make context-extraction` | The partition extracted under the top's straps in each orientation, for flat timing |
| `make -f flow/handoff.mk handoff handoff-check` | Hand-off views of both levels and their check (part of `make signoff`) |
| `make -f flow/kit/kit.mk kit-update banned-cells-partition` | The kit update under `build/kit` and the banned-instance count |
| `make -f flow/kit/kit.mk eco-kit-partition views-kit-partition eco-kit-top` | The kit-update ECO of the partition, its views one corner a session, and the top's ECO with the port registers' clock window: delay buffers removed and moved on long branch wires in its round, flavour rounds after it (part of `make signoff`) |
| `make -f flow/Makefile window-top` | The stock top's window round after its ECO: flavour steps of the leaves measured flat on sign-off's extraction, then the setup mend by threshold swaps checked for hold at FF (part of `make signoff`) |
| `make -f flow/Makefile clock-round-top` | The kit ECO's fuller clock round on a routed stock top, on the stock kit: delay buffers removed and moved with their route, flavour rounds and the setup mend (measured on route 7 only; not part of `make signoff`) |
| `make own-checks-eco` | Scan flush, flat timing, the ECO's published insertion and window (insertion limit 595 ps), SLVT share and utilization on the ECO databases, the banned-instance count and the instances added, resized and removed |

`.ci/run` checks that the tools are present and calls `make ci`. The documents are in `doc/`:
the plan, the interface specification, the physical design, the design review, the protocol
models and the verification plan.
