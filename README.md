# Voxelizer

A swept-volume voxelizer for a manipulator motion-planning accelerator. It takes edges of a
seven-joint arm as 256-bit records on its west port, interpolates up to 32 poses an edge, chains
eight body transforms a pose and sets the surface voxels of every body in a 64x64x64 occupancy
grid, which it returns and clears as a 256-bit stream on its east port. A request-and-acknowledge
register port on its own clock loads templates, link constants and the sine table. The block is
written in SystemVerilog for ASAP7 at 1.1 GHz at SS (0.63 V, 100 C): a top, `voxelizer`, with 3
SRAMs, around four hardened copies of `voxel_partition`, each with 5 SRAMs.

![Partition after routing](runs/voxel_partition_route.png)

The design is **not signed off**. The partition is routed to GDS and its full sign-off run gives
SIGNOFF OPEN, on one hold miss of 13.9 ps. The top is placed with its clock tree and globally
routed with 4,007 overflowing cells, all on chain-port nets over the north partitions; its detailed route,
GDS and sign-off run have not been completed.

The RTL is frozen (the plan, RTL freeze). The partition measures 123.12 um square (15,159 um2),
with 3,745.9 um2 of standard cells at 54.7% utilization.

## Targets and results

Figures come from the commit that adds this table and its runs under `build/`, named in the last
column. The partition sign-off run is `signoff run signoff/voxel_partition.toml` on partition
route 3.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained sets a cycle, 32-pose edges, drains included | at least 3.4 (3.2 at queue depth 4) | 3.72 at depth 4 | signoff bench, `workload` |
| Sets a cycle while sets flow | reported | 3.83 | signoff bench, `workload` |
| Sets a cycle, 8-pose edges | reported | 3.40 | signoff bench, `workload` |
| Coverage, lines and branches | 90% | top 100% and 100% (one exclusion), partition 99.7% and 98.7% | signoff coverage |
| Mutants caught at the top, all and control | 85%, 70% | 93% (28 of 30), 80% (16 of 20) | signoff mutants, top |
| Mutants caught at the partition, all and control | 85%, 70% | 87% (26 of 30), 90% (18 of 20) | partition sign-off run |
| Partition setup at SS | 0 ps | +12.0 ps | partition sign-off run |
| Partition hold at FF | 0 ps | -13.9 ps on 6 chain-input endpoints (pending) | partition sign-off run |
| Partition DRC, LVS, equivalence, IR drop (1%) | clean | pass | partition sign-off run |
| Partition power, top workload | reported | 42.7 mW | partition sign-off run |
| Partition utilization | 54% | 54.7% | `make utilization` |
| Partition cells | about 21,000 | 21,477 at synthesis | partition sign-off run |
| SLVT share | at most 28% a level | partition 15.4%, top 7.9% after its clock tree | `make slvt-share` |
| Partition clock latency inside | 220 ps planned | 220 to 300 ps (extracted) | partition route 2 |
| Scan chains | at most 400 flops | partition 16 of 268 to 269, top 19 of 353 to 354 and 83 on `reg_clk` | `make scan-flush-partition` |
| Scan flush, every chain | pass | partition pass (routed), top pass (after its clock tree, 84 chains, 23,972 flops) | `make scan-flush-partition`, `scan-flush-top` |
| Four-state reset simulation | no unknown control output | pass | `make fourstate` |
| Top cells | about 16,000 | 39,835 at synthesis (2.5 times the estimate) | top synthesis |
| Top setup at SS after its clock tree | 0 ps | -105.6 ps, 223 endpoints (estimated wires) | top clock tree |
| Clock insertion delay | at most 595 ps | top registers 441 to 667 ps, partition registers about 500 to 620 ps (estimated) | top clock tree |
| Clock skew over the die | at most 100 ps | not met: 227 ps among the top's registers, 80 ps inside a partition | top clock tree, partition route 2 |
| Top routing, DRC, LVS, IR drop, flat timing | per the statement of work | not reached | top route 1 and 2 |

Timing figures rest on the SRAMs' typical-only views, with 10% derates, so they are estimates.
`runs/` holds the table of runs and a record of each run that decided something.

## Open items

- The top's chain ports stand on the north die edge over the north partitions, where only M7 is
  free, and global routing cannot place their nets (4,007 overflowing cells). They must move to
  where the spine meets a die edge; until then the top has no clean route, GDS or sign-off run.
- The mirrored partitions put their M5 pins half a pitch off the top's tracks, and the partition's
  clock pin sits 4 nm off its own track; the top adds M5 track patterns to reach them. The lasting
  fix is the partition's clock pin on a track and the mirrored copies 12 nm further west.
- Clock: the top's trunk costs 220 ps to the die centre and its spine tree spreads 227 ps, so
  insertion (595 ps) and skew (100 ps) are not met; inside a partition the gated bank-queue
  branches spread 80 ps, since each clock gate drives its 72 flops without a buffer.
- Partition hold at FF: -13.9 ps on 6 chain-input endpoints, for the scripted hold ECO that is
  not written yet (signoff/pending).
- Flat timing, flat insertion and skew, and the top's scan flush on the routed top have not run,
  since the top is not routed; the scripts and their fault targets are in `make own-checks`.
- The top's cell count is 2.5 times the statement of work's estimate, mainly the crossbar lanes,
  the drain buffers and the transform unit's multipliers.
- Six partition mutants survive (bank-queue lane grant, bypass, push and last-lane terms, a set
  credit term and a bank-engine port-free term); they need better tests. Surviving top mutants that cannot be seen at the ports are
  listed in the verification plan, and
  one exclusion of coverage (the transform chain's WAIT state) is given with its reason.
- The bench's six runs take 71 s together, above the sign-off command's 40 s guide for keeping
  gate-level simulation and mutants fast.

## Building

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus, KLayout, Python 3, and Debian's `rumur` for the protocol models.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, mutants and coverage of the top, lock, design, bench and coverage of the partition, early sign-off of both levels, the partition through global placement with the flow gate, the floorplan and scan check and its fault test |
| `make signoff` | Every level from RTL to GDS, views, the sign-off command on both levels, then the project's own checks and their fault tests (hours, outside CI) |
| `make own-checks` | Four-state reset simulation, scan flush of both levels, flat timing at SS and FF, clock insertion and skew, SLVT share, utilization, each with its fault target |
| `make lint` | Verilator lint of the whole RTL |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the Murphi models (outside CI, about five minutes at four threads) |
| `make -f flow/Makefile finish-partition views-partition` | Partition to GDS and its timing views, one corner a session |
| `make -f flow/Makefile finish-top` | Top from the clock tree to GDS, after the partition |

`.ci/run` checks that the tools are present and calls `make ci`. The documents are in `doc/`:
the plan, the interface specification, the physical design, the design review, the protocol
models and the verification plan.
