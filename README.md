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

No release is declared. Releases 1.0 (commit a0a542c) and 1.1 (commit 7f1d825) were signed off
and are withdrawn, because both lose the sign of a rejected configuration write: a write made
while `busy` is high is acknowledged with no effect, and a core reset that followed cleared
`ERROR[0]` before the host could read it. Their runs stay recorded in
[runs/release_1_0.rst](runs/release_1_0.rst) and [runs/release_1_1.rst](runs/release_1_1.rst).

The RTL now holds the reserved-bit flag of release 1.1 in its own sources and the mend, which
keeps `ERROR[0]` through a core reset alone (interface specification, Resets). The next release is
laid out from this RTL by the stock flow and the kit-update ECO of both levels, and its release
level is the kit-update top, `voxelizer_eco`, signed off with `signoff run --release`. Release
1.1's functional ECO (`eco/`, `flow/func_eco.mk`, `signoff/voxelizer_func_eco.toml`,
`scripts/chain_growth.py` and the `pictures-func-eco` target of `scripts/pictures.mk`) is outside
the build and CI; those files run at commit 7f1d825.

The top was laid out again from the RTL of fb9df49 with four changes to the flow, each read off
the failed layout of 841cf28 ([runs/top_closure.rst](runs/top_closure.rst)): far clock leaves get
a branch buffer of their own, the top's flow holds the edges at the partition inputs under
200 ps, the stock pass runs the kit-update ECO's clock round, and a session at FF alone mends hold
from the data input ports in sign-off's own constraints at both top levels. The partition levels
are those of the earlier round ([runs/rejected_write_mend.rst](runs/rejected_write_mend.rst)).
The top's clock tree is now built with clusters of 25 registers within 30 um, buffers at most
50 um apart and reach buffers beside their branch buffer, and the clock round also takes out the
balance's delay buffers ahead of a late branch buffer
([runs/top_tree_spacing.rst](runs/top_tree_spacing.rst)). The pass from the clock tree on
(`make signoff` at 11b88ca) took the clock insertion to 554.9 ps at the stock top and 557.8 ps at
the release level, and the port registers outside the architecture's 15 ps window from 80 and 196
to 86 and 11 at the stock top and from 195 and 191 to 1 and 1 at the release level. Both top
levels pass sign-off, the release level with `--release`, but the window is still missed, so no
release is declared. Commit a412171 changes the window rounds after that pass and has run on its
measurement files only; the layout is that of 11b88ca.

| Item | Limit | Result | Run |
| --- | --- | --- | --- |
| Bench, eleven runs, with the reserved-bit and rejected-write runs | pass | pass | `voxelizer` sign-off in `make signoff` at 11b88ca (below) |
| Mutants caught, all and control | 85%, 70% | top 96.7% and 85%, partition 100% and 95% | the same, and `make ci` |
| Coverage, lines and branches | 90% | 100% at both levels (five points excluded at the top) | the same |
| New runs fail before the mend | both fail, nine others pass | so on the RTL and on its netlist | `make premend-bench` at c2f229e and fb9df49 |
| `make ci` | pass | 2 passed, 0 failed, 14.4 min | `.ci/run` on a clean clone of dfb62a8 |
| Partition, stock and kit-update | SIGNOFF PASS | pass (29 and 30 checks), setup +10.7 and +10.8 ps, hold +5.3 (pending) and +10.0 ps, GDS equal to release 1.0's | `voxel_partition`, `voxel_partition_eco` at aaea1bb |
| Stock top from the mended RTL | SIGNOFF PASS | pass, 30 checks: setup +17.6 ps at SS, hold +3.3 ps at FF, port skew 15.0 to 27.5 ps (45.45), worst slew 206 ps, IR 1.19%, 216.4 mW, DRC 0, record met | `voxelizer` in `make signoff` at 11b88ca on the build of 11b88ca |
| Own checks of the stock top | pass | four-state reset, scan flush (84 chains at the top, 16 in the partition), flat timing with the ports from the published figure (setup +20.8 ps at SS, hold +10.1 ps at FF), SLVT share, utilization and feed points pass | `make own-checks` in `make signoff` at 11b88ca |
| Own checks of the stock top, clock | insertion 580 ps, skew 100 ps, window 15 ps | insertion 554.9 ps and skew 50.9 ps pass; 86 port registers outside the window at SS, 11 at FF | the same |
| Kit-update top, release run | SIGNOFF PASS with `--release` | SIGNOFF PASS, 31 checks: setup +15.3 ps at SS, hold +9.8 ps at FF, port skew 23.7 to 38.0 ps, worst slew 209 ps, IR 1.19%, 216.7 mW, DRC 0, record met | `voxelizer_eco --release` in `make signoff` at 11b88ca on the build of 11b88ca |
| Own checks of the release level | pass | scan flush, flat timing (setup +21.9 ps at SS, hold +10.1 ps at FF), SLVT share, utilization, feed points, banned cells (0), the ECO's difference (151 added, 53 resized, 4 removed at the top, outline, pins and macros unchanged), insertion 557.8 ps against 595 ps and skew 64.9 ps pass; 1 port register at SS and 1 at FF lies outside the window | `make own-checks-eco` in `make signoff` at 11b88ca |
| Hand-off views of both top levels | pass | pass | `make -f flow/handoff.mk handoff handoff-check` in `make signoff` at 11b88ca |

Open:

- The port registers' 15 ps window of the architecture is missed. At the release level one port
  register is outside at each corner, `head_record[216]` of the edge input (-40.0 ps at SS,
  -21.1 ps at FF), which the branch buffer `clkbuf_5_3__f_clk_spine_regs` drives itself: the
  branch's delay buffers came out for the 93 port registers of its six leaves. It needs a leaf of
  its own. At the stock top the clock round's flavour rounds took that branch buffer for a leaf
  and slowed it, which left 86 outside at SS and 11 at FF (1 and 1 after the round's route).
- Commit a412171 makes the flavour rounds leave a branch buffer that drives other leaves; it ran
  on the round's measurement files only. On this build a `make signoff` at a412171 stops at the
  window round's guard (its scripts changed, and the database is a later step's output), so the
  next pass takes the stock top again from its clock tree.
- The clock round moves every reach buffer more than 80 um from its driver by distance alone, so a
  round run again on its own output may move one again.
- The done files of the flow's steps keep the flow's command line, which names the checkout's
  path, so a checkout at another path than the build's writes the partition's views again and
  with them rebuilds the top from synthesis ([runs/top_reach_round.rst](runs/top_reach_round.rst)).
- The flow's sessions time input ports from another reference register than sign-off's
  (`at_mean_arrival`), so hold from the data ports at FF is mended after routing, in sign-off's
  own constraints, and the mend's session still read 8 ps less than sign-off at one endpoint on
  the build of 93a6746.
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
| `make -f flow/Makefile window-top round-top porthold-top` | The stock top's window round after its ECO, its clock round of delay-buffer removals and moves, and the hold mend from the data input ports at FF in sign-off's own constraints |
| `make -f flow/kit/kit.mk porthold-kit-top` | The same hold mend on the kit-update top, after its ECO |

`.ci/run` checks that the tools are present and calls `make ci`. The documents are in `doc/`:
the plan, the interface specification, the physical design, the integration notes, the design
review, the protocol models and the verification plan. `runs/` holds the table of runs and a
record of each run that decided something.
