# Voxelizer

A swept-volume voxelizer for a manipulator motion-planning accelerator. It takes edges of a
seven-joint arm as 256-bit records on its west port, interpolates up to 32 poses an edge, chains
eight body transforms a pose and sets the surface voxels of every body in a 64x64x64 occupancy
grid, which it returns and clears as a 256-bit stream on its east port. A request-and-acknowledge
register port on its own clock loads templates, link constants and the sine table. The block is
written in SystemVerilog for ASAP7 at 1.1 GHz at SS (0.63 V, 100 C). The top, `voxelizer`, holds
3 SRAMs around four hardened copies of `voxel_partition`, each with 5 SRAMs.

<img src="runs/voxelizer_gds.png" width="300" alt="Stock top from the mended RTL after routing and the window round, from its GDS (not signed off)">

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

What has run on this RTL, from an empty build folder on this machine
([runs/rejected_write_mend.rst](runs/rejected_write_mend.rst)):

| Item | Limit | Result | Run |
| --- | --- | --- | --- |
| Bench, eleven runs, with the reserved-bit and rejected-write runs | pass | pass, 122 s | `signoff run signoff/voxelizer.toml --only lock,design,bench,mutants,coverage` on the bench of c94ed56 |
| Mutants caught, all and control | 85%, 70% | top 96.7% and 85%, partition 100% and 95% | the same, and `make ci` |
| Coverage, lines and branches | 90% | 100% at both levels (five points excluded at the top) | the same |
| New runs fail before the mend | both fail, nine others pass | so on the RTL and on its netlist | `make premend-bench` at c2f229e and fb9df49 |
| `make ci` | pass | 2 passed, 0 failed, 11.1 min | `.ci/run` on a clean clone of aaea1bb |
| Partition, stock and kit-update | SIGNOFF PASS | pass (29 and 30 checks), setup +10.7 and +10.8 ps, hold +5.3 (pending) and +10.0 ps, GDS equal to release 1.0's | `voxel_partition`, `voxel_partition_eco` at aaea1bb |
| Stock top from the mended RTL | SIGNOFF PASS | SIGNOFF FAIL, 26 of 30 checks: DRC, LVS, equivalence, gate-level simulation, IR and mutants pass; shift setup -2.49 ns (`reg_rst_n` to `error[0]`), slew on 4 pins, port skew 80.6 ps on 7 to 9 registers | `voxelizer` at c2f229e on the layout of 841cf28 |
| Port registers' window after the round | within 15 ps | 6 outside at SS, 189 at FF | `window-top` |
| Own checks of the stock top | pass | four-state reset, scan flush, flat hold (+5.0 ps), SLVT share, utilization and feed points pass; flat setup at SS -76.7 ps (`copy_address[0]` into `cfg_address`), insertion 625.5 ps and skew 112.6 ps at SS fail | `make own-checks` at c2f229e |
| Bench and crossings after the `reg_rst_n` change | pass | eleven runs pass in 55 s; crossings 6 of 6 | `signoff run --only lock,design,bench` and `--only lock,design,crossings` at fb9df49 |
| Kit-update top, release run, own checks of the ECO levels, hand-off of the release level | SIGNOFF PASS | not run | |

Open:

- The stock top from the mended RTL fails sign-off (above). For the shift-mode miss the RTL changed
  at fb9df49: the `clk` domain's copy of `reg_rst_n` now starts at a `reg_clk` flop, since no
  constraint meets both the 900 ps crossing bound and the 3 ns shift input delay. That change is
  not laid out yet. The slew and port-skew misses come from the spine registers' clock tree, whose
  far leaves are late, and the window round leaves 189 port registers outside at FF. Flat setup
  at SS misses by 76.7 ps from `copy_address[0]` into the NW and SW partitions' `cfg_address`
  (`make own-checks`). The kit-update top and the release run follow once the stock top passes.
- The stock partition's hold margin is +5.3 ps at FF, inside the 4 to 6 ps that flat timing
  costs a block's inside (`signoff/pending`). It is a project target, not a sign-off limit.
- The port registers' 15 ps window is met, where it is met, by a round after routing and not by
  the clock tree, and the rebuilt top's wider spread missed it (above). The spread before each
  round is in [runs/runs.rst](runs/runs.rst).
- The bench's eleven runs took 55 to 125 s together in this session's runs, against the 40 s past
  which the sign-off command notes that gate-level simulation and mutants slow down.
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
| `make -f flow/Makefile window-top` | The stock top's window round after its ECO |

`.ci/run` checks that the tools are present and calls `make ci`. The documents are in `doc/`:
the plan, the interface specification, the physical design, the integration notes, the design
review, the protocol models and the verification plan. `runs/` holds the table of runs and a
record of each run that decided something.
