# Voxelizer

A swept-volume voxelizer for a manipulator motion-planning accelerator. It takes edges of a
seven-joint arm as 256-bit records on its west port, interpolates up to 32 poses an edge, chains
eight body transforms a pose and sets the surface voxels of every body in a 64x64x64 occupancy
grid, which it returns and clears as a 256-bit stream on its east port. A request-and-acknowledge
register port on its own clock loads templates, link constants and the sine table. The block is
written in SystemVerilog for ASAP7 at 1.1 GHz at SS (0.63 V, 100 C): a top, `voxelizer`, with 3
SRAMs, around four hardened copies of `voxel_partition`, each with 5 SRAMs.

![Partition after routing](runs/voxel_partition_route.png)
![Top after routing and its ECO](runs/voxelizer_route.png)

The design is **not signed off**. The partition (route 4 with its threshold-swap hold ECO) gives
SIGNOFF PASS in its full sign-off run. The top is route 6 with a scripted ECO on its routed
database (delay cells for hold at the reset synchronizers and behind one port register moved to
an earlier clock leaf, and M8 and M9 straps at a finer pitch). In its full sign-off run
every item of the command passes but IR drop: VDD drops 4.61% (limit 2%), worst at the nodes
where the check feeds each partition's current, and up to 20.3 mV (2.9%) at the spine's cells.
The run's verdict is SIGNOFF FAIL, since it read the pending list of route 5, rewritten while it
ran: seven of its checks fail only on items of the form 'nothing fails under the pending row'.
Those seven and IR drop, run again on the same files with the new list (`--only`, 16 minutes),
all pass but IR drop, which is open. Flat timing across the hierarchy misses setup at SS by 28.0 ps on the edge
input, which the top's own timing passes; the flat clock skew is 77.5 ps (limit 100 ps).

The RTL is frozen (the plan, RTL freeze). Since the freeze, two changes were made, for a timing report and a simulation report:
the edge input's queue count takes the accept signal as a late select (commit 20d914f), and the
assertions arm after three edges in reset (commit 3a81f43, from the top's gate-level simulation). The
partition measures 123.12 um square (15,159 um2), with 3,730.0 um2 of standard cells at 54.6%
utilization.

## Targets and results

Figures come from the runs under `build/` named in the last column. The partition figures are
from `signoff run signoff/voxel_partition.toml --record` on partition route 4 after its hold ECO
(commit 1f36c6f). The top's figures are from `signoff run signoff/voxelizer.toml --record` on
route 6 after the top ECO (the ECO's fourth trial, commit 30bd671), and the project's own checks
on the same files; earlier routes are named where a figure is theirs.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained sets a cycle, 32-pose edges, drains included | at least 3.4 (3.2 at queue depth 4) | 3.72 at depth 4 | signoff bench, `workload` |
| Sets a cycle while sets flow | reported | 3.83 | signoff bench, `workload` |
| Sets a cycle, 8-pose edges | reported | 3.40 | signoff bench, `workload` |
| Coverage, lines and branches | 90% | top 100% and 100% (one exclusion), partition 100% and 100% | signoff coverage, partition route 4 |
| Mutants caught at the top, all and control | 85%, 70% | 93% (28 of 30), 80% (16 of 20) | signoff mutants, top, `make ci` at df26a40 |
| Mutants caught at the partition, all and control | 85%, 70% | 93% (28 of 30), 90% (18 of 20) | partition sign-off run |
| Partition setup at SS | 0 ps | +23.9 ps | partition sign-off run |
| Partition hold at FF | 0 ps | +1.1 ps (-5.6 ps before the threshold-swap ECO, 82 swaps) | partition sign-off run |
| Partition DRC, LVS, equivalence, gate-level simulation | clean | pass | partition sign-off run |
| Partition IR drop | 1% | 0.57% | partition sign-off run |
| Partition power, top workload | reported | 42.6 mW | partition sign-off run |
| Partition utilization | 54% | 54.6% | `make utilization`, route 4 |
| Partition cells | about 21,000 | 21,477 at synthesis | partition sign-off run |
| Partition clock latency and skew inside | 220 ps planned | 262 ps mean at SS, 27.8 ps skew (sign-off's own measure) | partition sign-off run |
| Partition SLVT share | at most 28% | 15.3% | `make slvt-share`, route 4 after its ECO |
| Scan chains | at most 400 flops | partition 16 of 268 to 269, top 19 of 353 to 354 and 83 on `reg_clk` | scan flush, floorplan check |
| Partition scan flush, routed | pass | pass, 16 chains, 4,294 flops | `make scan-flush-partition`, route 4 |
| Four-state reset simulation | no unknown control output | pass | `make fourstate` |
| Top cells | about 16,000 | 39,835 at synthesis (2.5 times the estimate) | top synthesis |
| Top placed setup at SS, ideal clocks | within 45 ps | -199.7 ps (route 4, `edge_valid` to the queue count); -23.0 ps after the edge-input change and BUFx4f port buffers, with the route-3 partition views | top place 4, top place 5 |
| Top setup at SS after its clock tree | 0 ps | -98.5 ps on 23 endpoints (route 4); +0.5 ps (clock tree 3) | top clock tree |
| Clock insertion after leaf balancing | at most 595 ps | spine registers 516 to 592 ps at SS, estimated; partition pins 302 ps | top clock tree 3 |
| Spine skew before and after leaf balancing | at most 100 ps over the die | 113 ps and 76 ps among the spine's registers, estimated; partition 28 ps inside | top clock tree 3, partition sign-off run |
| Top global route overflow | none | 0 (4,007 in route 3) | top routes 4 to 6 |
| Top detailed route | clean | 0 violations (route 6, 58 minutes; the ECO's route, 0); DRC, LVS, grid and routing pass in sign-off | top sign-off run |
| Top equivalence with its synthesized netlist, rtl | equal | pass | top sign-off run |
| Top setup at SS, extracted | 0 ps | +1.9 ps (`edge_data[222]` into the edge input); shift met | top sign-off run |
| Top hold, extracted | 0 ps | +1.0 ps at FF, functional (`head_record[53]` into the edge queue SRAM); shift +6.9 ps at SS, +1.0 ps at FF (route 6 before the ECO: -19.2 ps) | top sign-off run |
| Top port skew, clock slew | 45.5 ps, 60 ps | pass (route 6 before the ECO: 50.4 ps on one port register) | top sign-off run |
| Top gate-level simulation, power | pass, reported | pass, 211.5 mW at TT with the four partitions | top sign-off run |
| Top IR drop | 2% | VDD 4.61%, VSS 3.94%, at the partitions' nodes; cells up to 20.3 mV (2.9%) (route 6 before the ECO: 5.44%) | top sign-off run |
| Top DRC and LVS | clean | pass | top sign-off run |
| Flat timing across the hierarchy | 0 ps | setup -28.0 ps at SS (edge input, against the die-wide mean arrival), hold +1.0 ps at FF | `make flat-timing`, final top |
| Flat clock insertion and skew over every register | 595 ps, 100 ps | 576.5 ps (pass), 77.5 ps (pass) over 23,893 registers | `make clock-skew`, final top |
| Top scan flush, routed | pass | pass, 84 chains, 23,972 flops | `make scan-flush-top`, final top |
| Top SLVT share | at most 28% | 5.0% (2,040 of 41,088 cells) | `make slvt-share`, final top |

Timing figures rest on the SRAMs' typical-only views, with 10% derates, so they are estimates.
`runs/` holds the table of runs and a record of each run that decided something.

## Open items

- Top IR drop (`signoff/pending`): VDD 4.61% against 2%. The check feeds each partition's 61 mA
  into the midpoints of its 23 M6 supply straps, all on one column, and its worst nodes are
  there; the spine's cells read up to 20.3 mV (2.9%) beside them. The ECO's M8 and M9 straps took
  VDD from 5.44%. What is left lies under M7 (the spine's grid under its SRAMs, the 10.8 um M7
  pitch over the partitions, which carry signal routes) and at the single 1.6 um feed points:
  it needs a denser grid at the floorplan and a rebuilt top.
- Flat timing (`signoff/pending`, `flat_setup`): setup -28.0 ps at SS on the edge input's
  ports. Flat, the SDC's port reference is the register nearest the mean arrival over every
  register of the die, the partitions' included, about 32 ps later than the mean over the
  top's own registers that sign-off uses, so the 410 ps input budget is that much shorter. The
  top's registers sit early against the partitions' inside (262 ps of latency in a partition
  against 220 planned).
- The partition's hold ECO leaves the worst hold at +1.1 ps at FF alone; flat, hold passes at
  +1.0 ps.
- The partition's internal clock latency is 262 ps against 220 ps planned.
- Surviving mutants at both levels are named in the sign-off runs' notes and the verification
  plan. One coverage exclusion (the transform chain's WAIT state) is given with its reason.
- The top's cell count is 2.5 times the statement of work's estimate, mainly the crossbar lanes,
  the drain buffers and the transform unit's multipliers.
- The bench's six runs take 116 s together, above the sign-off command's 40 s guide for keeping
  gate-level simulation and mutants fast; each run is within its 40 s.
- `runs/voxelizer_route.png` shows cells and macros, not the wires.

## Building

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus, KLayout, Python 3, and Debian's `rumur` for the protocol models.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, mutants and coverage of the top, lock, design, bench and coverage of the partition, early sign-off of both levels, the partition through global placement with the flow gate, the floorplan and scan check and its fault test |
| `make signoff` | Every level from RTL to GDS, views, the sign-off command on both levels, then the project's own checks and their fault tests (hours, outside CI) |
| `make own-checks` | Four-state reset simulation, scan flush of both levels, the scan reorder's guard, flat timing at SS and FF, clock insertion and skew, SLVT share, utilization, each with its fault target |
| `make lint` | Verilator lint of the whole RTL |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the Murphi models (outside CI, about five minutes at four threads) |
| `make -f flow/Makefile finish-partition views-partition` | Partition to GDS and its timing views, one corner a session |
| `make -f flow/Makefile finish-top` | Top from synthesis to GDS, after the partition |
| `make -f flow/Makefile eco-hold-partition` | The partition's hold ECO by threshold swaps on its routed database (part of `make signoff`) |
| `make -f flow/Makefile eco-top` | The top's ECO on its routed database: delay cells for hold, the late port register's leaf, M8 and M9 straps (part of `make signoff`) |

`.ci/run` checks that the tools are present and calls `make ci`. The documents are in `doc/`:
the plan, the interface specification, the physical design, the design review, the protocol
models and the verification plan.
