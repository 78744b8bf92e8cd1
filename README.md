# Voxelizer

A swept-volume voxelizer for a manipulator motion-planning accelerator. It takes edges of a
seven-joint arm as 256-bit records on its west port, interpolates up to 32 poses an edge, chains
eight body transforms a pose and sets the surface voxels of every body in a 64x64x64 occupancy
grid, which it returns and clears as a 256-bit stream on its east port. A request-and-acknowledge
register port on its own clock loads templates, link constants and the sine table. The block is
written in SystemVerilog for ASAP7 at 1.1 GHz at SS (0.63 V, 100 C). The top, `voxelizer`, holds
3 SRAMs around four hardened copies of `voxel_partition`, each with 5 SRAMs.

<img src="runs/voxelizer_gds.png" width="300" alt="Top after routing, from its GDS">

## Release 1.0

Release 1.0 is declared and signed off. Its RTL, constraints, flow and scripts are those of
commit a0a542c, at which the clean `make signoff` ended with exit 0. The sign-off command gave
SIGNOFF PASS on all four levels (both stock levels and both kit-update ECO levels), with the
release bars met, and every one of the project's own checks passed. The run, step by step, and
the longer open items are in [runs/release_1_0.rst](runs/release_1_0.rst).

Open at release 1.0:

- The stock partition's hold margin is +5.3 ps at FF, inside the 4 to 6 ps that flat timing
  costs a block's inside (`signoff/pending`). It is a project target, not a sign-off limit, and
  flat hold inside the partitions reads +10.1 ps.
- The port registers' 15 ps window is met by a round after routing, not by the clock tree, so a
  rebuilt top with a wider spread could miss the window. The spread before each round is in
  [runs/runs.rst](runs/runs.rst).
- Timing figures rest on the SRAMs' typical-only views with a 10% derate, so they are estimates.

## Targets and results

Figures come from the clean `make signoff` at commit a0a542c, in `build/signoff/NAME` and
`build/make_signoff_a0a542c/`. The partition's runs read its database of commit 2cf660c, which
did not change after it. The Run column names the sign-off folder or the make target.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained sets a cycle, 32-pose edges, drains included | 3.4 (3.2 at depth 4) | 3.72 at depth 4 | `voxelizer`, bench `workload` |
| Coverage, lines and branches | 90% | 100% at both levels (one exclusion at the top) | `voxelizer`, `voxel_partition` |
| Mutants caught, all and control | 85%, 70% | top 97% and 85%, partition 100% and 95% | `voxelizer`, `voxel_partition` |
| DRC, LVS, equivalence, gate-level simulation | pass | pass at both levels | `voxelizer`, `voxel_partition` |
| Partition setup at SS | 0 ps | +10.7 ps | `voxel_partition` |
| Partition hold at FF | 4 to 6 ps, for flat timing | +5.3 ps, pending | `voxel_partition` |
| Partition IR drop | 1% | 0.69% | `voxel_partition` |
| Partition outline, utilization | 14,900 to 15,400 um2, 54% | 15,159 um2, 54.9% | `voxel_partition`, `make utilization` |
| Partition clock latency | 220 ps planned | 263 ps at SS, skew 25.3 ps | `voxel_partition` |
| Top setup at SS, hold at FF | 0 ps | +5.6 ps, +4.1 ps | `voxelizer` |
| Top clock slew at TT | 60 ps | 47.5 ps | `voxelizer` |
| Top IR drop | 2% | 1.14% (VDD), 1.19% (VSS) | `voxelizer` |
| Top die | 89,000 um2 | 88,407 um2 | `voxelizer` |
| Top cells | about 16,000 | 41,344 placed | `voxelizer` |
| Power at TT, sustained workload | reported | top 214.6 mW, partition 42.7 mW | `voxelizer`, `voxel_partition` |
| Flat setup at SS, hold at FF | 0 ps | +20.7 ps, +4.1 ps | `make flat-timing` |
| Published insertion at SS and FF | reported | 509.6 ps, 338.7 ps | `make clock-skew` |
| Stream port registers within 15 ps of it | all 1,062 | all at SS and FF | `make clock-skew` |
| Clock insertion and skew at SS | 580 ps, 100 ps | 558.5 ps, 44.2 ps | `make clock-skew` |
| SLVT share | 28% | partition 17.3%, top 5.1% | `make slvt-share` |
| Scan chains | 400 flops | 16 and 84 chains, flushed | `make scan-flush-partition scan-flush-top` |
| Partition after the kit-update ECO | SIGNOFF PASS | pass; setup +10.8 ps, hold +10.0 ps, IR 0.70%, 0 banned | `voxel_partition_eco` |
| Top after the kit-update ECO | SIGNOFF PASS | pass; setup +6.2 ps, hold +8.3 ps, IR 1.15% and 1.21%, 0 banned | `voxelizer_eco` |
| ECO instances added, resized, removed | reported | 324, 79, 2 at the top | `make own-checks-eco` |
| ECO flat setup at SS, hold at FF | 0 ps | +21.5 ps, +8.3 ps | `make own-checks-eco` |
| ECO published insertion, window | within 15 ps | 522.7 ps and 348.0 ps, all inside | `make own-checks-eco` |
| ECO clock insertion and skew at SS | 595 ps, 100 ps | 572.4 ps, 46.7 ps | `make own-checks-eco` |
| Release bars | SIGNOFF PASS | all four levels | `signoff run --release` |
| Hand-off views | build and load back | pass, stock and ECO | `make signoff` steps `handoff`, `handoff-eco` |

## Release 1.1

Release 1.1 adds the reserved-bit flag: `ERROR[2]` is set when a record arrives with any of bits
[255:245] set ([doc/interface.rst](doc/interface.rst), Reserved-bit flag). It is made as a
functional ECO on the routed kit-update top, the database a tape-out would take, and the
partitions keep their kit-update views. The RTL, bench and model changes are patches in `eco/`
over a copy of the 1.0 tree, so every 1.0 level still builds and signs off as before. The stage
and its sign-off are recorded in [runs/top_func_eco.rst](runs/top_func_eco.rst).

<img src="runs/voxelizer_func_eco_gds.png" width="200" alt="Release 1.1 top, from the GDS of the make signoff pass at commit 7f1d825">

Release 1.1 is declared and signed off. Its RTL patches, constraints, flow and scripts are those
of commit 7f1d825, from which one `make signoff` from a clean checkout ended with 0 steps failed.
The pass ran in two parts on one build folder: part 1 (2026-12-26, 4 h 21 min) ran the partition,
the stock top, both kit-update partition steps and the window round, and part 2 (2026-12-26 and
27, 5 h 19 min), taken up at the same commit with no input changed, ran the kit-update top, the
functional ECO, their sign-off runs, the own checks and the hand-off views. The sign-off command gave SIGNOFF
PASS on all five levels, and every own check passed. Release 1.1's sign-off step is
`signoff run signoff/voxelizer_func_eco.toml --release` on the pass's own database, whose last
line is `SIGNOFF PASS voxelizer_func_eco: 31 passed; not applicable: antenna, rebuilt, faults`.
The steps, their times and the stamps between the parts are in
[runs/release_1_1.rst](runs/release_1_1.rst). Release 1.0 (commit a0a542c, above) stays as it
was; its figures and release 1.1's stand side by side below.

Figures come from the pass at commit 7f1d825 (its `build/signoff/NAME`, `build/make_signoff/` and,
for part 1, `build/make_signoff_part1/`), with release 1.0's beside them.

| Target | Limit | Release 1.1 (7f1d825) | Release 1.0 (a0a542c) | Run |
| --- | --- | --- | --- | --- |
| Sign-off of `voxelizer_func_eco`, updated kit | SIGNOFF PASS | pass with `--release`, 31 checks, release bars met; DRC 0, IR 1.21%, 214.9 mW, clock slew 48.9 ps | no such level | `voxelizer_func_eco` |
| Partition, stock and kit-update ECO | SIGNOFF PASS | pass (29 and 30 checks); setup +10.7 and +10.8 ps, hold +5.3 (pending) and +10.0 ps | the same | `voxel_partition`, `voxel_partition_eco` |
| Stock top | SIGNOFF PASS | pass (30 checks); setup +6.3 ps, hold +4.1 ps, IR 1.19% | pass; +5.6 ps, +4.1 ps, 1.19% | `voxelizer` |
| Kit-update top | SIGNOFF PASS | pass (31 checks); setup +6.8 ps, hold +8.3 ps, IR 1.21% | pass; +6.2 ps, +8.3 ps, 1.21% | `voxelizer_eco` |
| Equivalence with the patched synthesis, LVS, gate-level simulation | pass | pass | no such level | `voxelizer_func_eco` |
| Setup at SS, hold at FF, top as released | 0 ps | +2.8 ps (`edge_valid` path), +10.3 ps | +6.2 ps, +8.3 ps | `voxelizer_func_eco`, `voxelizer_eco` |
| Instances added, resized, removed by the functional ECO | reported | 49, 0, 2 (57 fill cells replaced) | none | `make own-checks-func-eco` |
| Flat setup at SS, hold at FF | 0 ps | +21.5 ps, +10.1 ps | +21.5 ps, +8.3 ps | `make own-checks-func-eco`, `make own-checks-eco` |
| Published insertion, window | within 15 ps | 524.7 ps and 349.5 ps, all 1,063 inside | 522.7 ps and 348.0 ps, all inside | `make own-checks-func-eco`, `make own-checks-eco` |
| Clock insertion and skew at SS | 595 ps, 100 ps | 574.5 ps, 46.5 ps | 572.4 ps, 46.7 ps | `make own-checks-func-eco`, `make own-checks-eco` |
| New tests fail on 1.0, mutants of the new logic caught | every one | 3 of 3 runs fail on 1.0 RTL and netlist, 7 of 7 mutants | no such tests | `make -f eco/bench.mk func-eco-old func-eco-mutant` |
| Hand-off views | build and load back | pass, both levels, release 1.1 and kit-update | pass, stock and ECO | `make signoff` steps `handoff`, `handoff-eco`, `handoff-func-eco` |

Open at release 1.1: the partition's hold margin as at release 1.0; the setup margin of +2.8 ps on
the `edge_valid` path at SS, below the +3.5 ps of the stage's first database; the bench's runs,
90 to 117 s together in the pass's sign-off runs against the 40 s past which the sign-off command
notes that gate-level simulation and mutants slow down; the window met by a round after routing;
the reset mux of `error[2]` that the stage copies rather than reuses; and the pass's length at the
default `SIGNOFF_SIDE_JOBS` ([runs/release_1_1.rst](runs/release_1_1.rst), Open).

## Building

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus, KLayout, Python 3, `patch`, and Debian's `rumur` for the protocol models.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, mutants and coverage of the top, lock, design, bench and coverage of the partition, early sign-off of both levels, the partition through global placement with the flow gate, the floorplan and scan check and its fault test |
| `make signoff` | Every level from RTL to GDS with its ECOs, the sign-off command on all five levels (release 1.1's with `--release`), the own checks with their fault tests and the hand-off views (hours, outside CI; the phases' thread counts are in `scripts/make_signoff.sh`). A stopped run is taken up by the next one, and logs go to `build/make_signoff/` |
| `make own-checks-func-eco-db`, `make own-checks-func-eco-timing` | The two parts of `own-checks-func-eco`: the checks that read only databases, and flat timing, insertion and skew, which read the level's sign-off run |
| `make own-checks` | Four-state reset simulation, scan flush, flat timing, published insertion and window, insertion and skew, SLVT share, utilization and the bumps' feed points, each with its fault target |
| `make own-checks-eco` | Scan flush, flat timing, published insertion and window (insertion limit 595 ps), SLVT share, utilization and the bumps' feed points on the ECO databases, with the banned-instance count and the instances added, resized and removed |
| `make own-checks-func-eco` | The same on release 1.1, with its chains against the stock stitch, the four-state reset simulation on the patched RTL and the ECO's own checks with their faults |
| `make -f flow/func_eco.mk func-eco-top` | Release 1.1's functional ECO on the kit-update top (after `make -f eco/eco.mk func-eco-sources func-eco-synth`) |
| `make lint` | Verilator lint of the whole RTL |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the Murphi models (outside CI) |
| `make -f flow/Makefile finish-partition views-partition finish-top` | Partition to GDS with its views, then the top |
| `make -f flow/handoff.mk handoff handoff-check` | Hand-off views of both levels and their check |
| `make -f flow/kit/kit.mk kit-update eco-kit-partition views-kit-partition eco-kit-top` | The kit update under `build/kit` and the kit-update ECO of both levels |
| `make -f flow/Makefile window-top` | The stock top's window round after its ECO |

`.ci/run` checks that the tools are present and calls `make ci`. The documents are in `doc/`:
the plan, the interface specification, the physical design, the integration notes, the design
review, the protocol models and the verification plan. `runs/` holds the table of runs and a
record of each run that decided something.
