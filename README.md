# Voxelizer

A swept-volume voxelizer for a manipulator motion-planning accelerator. It takes edges of a
seven-joint arm as 256-bit records on its west port, interpolates up to 32 poses an edge, chains
eight body transforms a pose and sets the surface voxels of every body in a 64x64x64 occupancy
grid, which it returns and clears as a 256-bit stream on its east port. A request-and-acknowledge
register port on its own clock loads templates, link constants and the sine table. The block is
written in SystemVerilog for ASAP7 at 1.1 GHz at SS (0.63 V, 100 C). The top, `voxelizer`, holds
3 SRAMs around four hardened copies of `voxel_partition`, each with 5 SRAMs.

<img src="runs/voxelizer_gds.png" width="300" alt="Stock top from the mended RTL on the spaced clock tree, signed off, from its GDS (build of commit 11b88ca)">

## Status

No release is declared. The last finished layout is release 1.1 (commit 7f1d825), which keeps
the defect of the rejected configuration write: a write made while `busy` is high is
acknowledged with no effect, and a core reset that followed cleared `ERROR[0]` before the host
could read it. Releases 1.0 (commit a0a542c) and 1.1 are withdrawn for it; their runs are in
[runs/release_1_0.rst](runs/release_1_0.rst) and [runs/release_1_1.rst](runs/release_1_1.rst).
Release 1.1's functional ECO (`eco/`, `flow/func_eco.mk`, `signoff/voxelizer_func_eco.toml`,
`scripts/chain_growth.py` and the `pictures-func-eco` target of `scripts/pictures.mk`) is outside
the build and CI; those files run at commit 7f1d825.

The RTL holds the mend, which keeps `ERROR[0]` through a core reset alone (interface
specification, Resets), and `porthold-top` and `porthold-kit-top` end with a hold mend at SS in
each sign-off mode (physical design text, Clock tree). The next release is the kit-update top,
`voxelizer_eco`, laid out from this RTL by `make signoff` and signed off with `signoff run
--release`.

The last complete pass is `make signoff` at 11b88ca: both top levels pass sign-off, the release
level with `--release`, but the architecture's 15 ps window of the stream port registers is
missed at the release level, so it gives no release.

The latest pass, `make signoff` from an empty build folder with the scripts of the head
([runs/mended_pass.rst](runs/mended_pass.rst)), ran through the stock top's window round
(`window-top`) and was stopped at the start of the clock round (`round-top`) to land before the
session's end. Both partition levels pass sign-off again, the partition's GDS is equal byte for
byte to that of the earlier passes, and `premend-bench` passes. The clock round, the hold mends,
the stock top's sign-off, the kit-update top's ECO, its release run and both top levels' own
checks and hand-off views have not run in it. The pass from an empty folder takes about 10.5
hours, so it is taken up by the next `make signoff` on the same build folder. The stock top's
sign-off and own checks below are from the pass begun at 3b22ab0 and taken up at 45228a3
([runs/ss_hold_mend.rst](runs/ss_hold_mend.rst)), whose steps this pass repeats with the same
scripts and thread counts.

| Item | Limit | Result | Run |
| --- | --- | --- | --- |
| Bench, eleven runs, with the reserved-bit and rejected-write runs | pass | pass | `voxelizer` sign-off in `make signoff` at 45228a3 (below) |
| Mutants caught, all and control | 85%, 70% | top 96.7% and 85%, partition 100% and 95% | the same, and `make ci` |
| Coverage, lines and branches | 90% | 100% at both levels (five points excluded at the top) | the same |
| `rejectreset` and `rejectread` before the mend | both fail, nine others pass; both pass on `rtl/` | so on the RTL and on its netlist | `make premend-bench` in the latest pass (above) |
| `make ci` | pass | 2 passed, 0 failed, 18.5 min | `.ci/run` on a clean clone of bdc215b with an empty HOME |
| Partition, stock and kit-update | SIGNOFF PASS | pass (29 and 30 checks), setup +10.7 and +10.8 ps, hold +5.3 (pending) and +10.0 ps | `voxel_partition`, `voxel_partition_eco` in the latest pass from an empty build folder |
| Stock top from the mended RTL | SIGNOFF PASS | pass, 30 checks: setup +11.4 ps at SS, hold +7.0 ps at FF and +21.7 ps at SS, port skew 11.0 to 15.6 ps (45.45), worst slew 250.5 ps (320), clock slew 33.8 ps, IR 1.19%, 216.4 mW, 42,603 cells, DRC 0, record met | `voxelizer` in `make signoff` at 45228a3 on the build of that pass |
| Own checks of the stock top | pass | four-state reset, scan flush (84 chains at the top, 16 in the partition), flat timing with the ports from the published figure (setup +20.8 ps at SS, hold +7.9 ps at FF), SLVT share (17.3% and 18.2%), utilization (54.9%) and feed points pass | `make own-checks` in `make signoff` at 45228a3 |
| Own checks of the stock top, clock | insertion 580 ps, skew 100 ps, window 15 ps | insertion 549.8 ps, skew 40.7 ps; all 1,063 port registers inside the window, -12.2 to +9.1 ps at SS from 502.8 ps and -4.0 to +13.4 ps at FF from 332.0 ps | the same |
| Kit-update top, release run | SIGNOFF PASS with `--release` | not run on the current layout; at 11b88ca SIGNOFF PASS, 31 checks: setup +15.3 ps at SS, hold +9.8 ps at FF, port skew 23.7 to 38.0 ps, worst slew 209 ps, IR 1.19%, 216.7 mW, DRC 0, record met | `voxelizer_eco --release` in `make signoff` at 11b88ca on the build of 11b88ca |
| Own checks of the release level | pass | not run on the current layout; at 11b88ca scan flush, flat timing (setup +21.9 ps at SS, hold +10.1 ps at FF), SLVT share, utilization, feed points, banned cells (0), the ECO's difference (151 added, 53 resized, 4 removed at the top, outline, pins and macros unchanged), insertion 557.8 ps against 595 ps and skew 64.9 ps pass; 1 port register at SS and 1 at FF lies outside the window | `make own-checks-eco` in `make signoff` at 11b88ca |
| Hand-off views of both top levels | pass | pass | `make -f flow/handoff.mk handoff handoff-check` in `make signoff` at 11b88ca |

Open:

- The release level of the current layout is not signed off and has no own checks, and its
  hand-off views are not written: the latest pass has not reached those steps yet (above). The
  window is therefore met on the stock top and not yet shown at the release level.
- The clock round moves every reach buffer more than 80 um from its driver by distance alone, so a
  round run again on its own output may move one again.
- The done files of the flow's steps keep the flow's command line, which names the checkout's
  path, so a checkout at another path than the build's writes the partition's views again and
  with them rebuilds the top from synthesis ([runs/top_reach_round.rst](runs/top_reach_round.rst)).
- The flow's sessions time input ports from another reference register than sign-off's
  (`at_mean_arrival`), so hold from the data ports at FF is mended after routing, in sign-off's
  own constraints. That session reads those constraints' times, which sign-off writes in ns, in
  the kit's ps, so it drops the 8 ps hold uncertainty: its 10 ps margin is about 2 ps in
  sign-off's terms, and it read 8 ps less than sign-off at one endpoint on the build of 93a6746.
  The mend at SS reads the times in ns; the port mend at FF is left as it is.
- The stock partition's hold margin is +5.3 ps at FF, inside the 4 to 6 ps that flat timing
  costs a block's inside (`signoff/pending`). It is a project target, not a sign-off limit.
- The bench's eleven runs took 79 s in the stock top's sign-off run of the build of 93a6746, against the 40 s past which
  the sign-off command notes that gate-level simulation and mutants slow down.
- None of the 30 mutants that the sign-off command draws at the top lands on the reserved-bit flag
  or on the `ERROR[0]` mend. The mend's runs are seen failing on the RTL and netlist before the
  mend (`make premend-bench`), but the seven targeted mutants of the flag that release 1.1 ran
  are not run.
- `ERROR[1]` (unmapped address) is still cleared by a core reset, so an unmapped access made just
  before one leaves no sign. The interface specification states this.
- The chip must hold both resets low together for 25 ns at power-up, since nothing else clears
  `ERROR[0]` (integration notes, Resets).
- Timing figures rest on the SRAMs' typical-only views with a 10% derate, so they are estimates.

## Building

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus, KLayout, Python 3, `patch` (for `make premend-bench`), and Debian's `rumur` for the
protocol models.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, mutants and coverage of the top and of the partition, early sign-off of both levels, the partition through global placement with the flow gate, the floorplan and scan check and its fault test |
| `make signoff` | Every level from RTL to GDS with its ECOs, the sign-off command on all four levels (the kit-update top's with `--release`), the own checks with their fault tests, `premend-bench` and the hand-off views (hours, outside CI; the phases' thread counts are in `scripts/make_signoff.sh`). A stopped run is taken up by the next one, and logs go to `build/make_signoff/` |
| `make own-checks` | Four-state reset simulation, scan flush, flat timing, published insertion and window, insertion and skew, SLVT share, utilization and the bumps' feed points, each with its fault target |
| `make own-checks-eco` | Scan flush, flat timing, published insertion and window (insertion limit 595 ps), SLVT share, utilization and the bumps' feed points on the ECO databases, with the banned-instance count and the instances added, resized and removed |
| `make lint` | Verilator lint of the whole RTL |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make premend-bench` | The runs `rejectreset` and `rejectread` on the RTL before the `ERROR[0]` mend (`tests/cases/premend.patch`) and on its synthesis, where both must fail and the other runs pass, and on `rtl/`, where both must pass (needs the partition's views) |
| `make model` | Runs the Murphi models (outside CI) |
| `make -f flow/Makefile finish-partition views-partition finish-top` | Partition to GDS with its views, then the top |
| `make -f flow/handoff.mk handoff handoff-check` | Hand-off views of both levels and their check |
| `make -f flow/kit/kit.mk kit-update eco-kit-partition views-kit-partition eco-kit-top` | The kit update under `build/kit` and the kit-update ECO of both levels |
| `make -f flow/Makefile window-top round-top porthold-top` | The stock top's window round after its ECO, its clock round of delay-buffer removals and moves, and the hold mend, from the data input ports at FF and into every endpoint at SS in each mode, in sign-off's own constraints |
| `make -f flow/kit/kit.mk porthold-kit-top` | The same hold mend on the kit-update top, after its ECO |

`.ci/run` checks that the tools are present and calls `make ci`. The documents are in `doc/`:
the plan, the interface specification, the physical design, the integration notes, the design
review, the protocol models and the verification plan. `runs/` holds the table of runs and a
record of each run that decided something.
