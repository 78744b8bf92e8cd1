# Voxelizer

A swept-volume voxelizer for a manipulator motion-planning accelerator. It takes edges of a
seven-joint arm as 256-bit records on its west port, interpolates up to 32 poses an edge, chains
eight body transforms a pose and sets the surface voxels of every body in a 64x64x64 occupancy
grid, which it returns and clears as a 256-bit stream on its east port. A request-and-acknowledge
register port on its own clock loads templates, link constants and the sine table. The block is
written in SystemVerilog for ASAP7 at 1.1 GHz at SS (0.63 V, 100 C): a top, `voxelizer`, with 3
SRAMs, around four hardened copies of `voxel_partition`, each with 5 SRAMs.

![Partition after routing](runs/voxel_partition_route.png)

The design is **not signed off**. The partition (route 4 with its threshold-swap hold ECO) gives
SIGNOFF PASS in its full sign-off run. The top's route 5 is routed to GDS with DRC, LVS, grid,
routing and levels clean, and its full sign-off run gives SIGNOFF FAIL: the scan reorder moved a
buffer that also fed the edge queue's `wd_in[114]` (equivalence, and with it gate-level
simulation, power and IR drop), 163 slew faults on the transform broadcast, and small setup,
shift-hold and clock misses, each listed in `signoff/pending`. Route 6, with the fixes for all
of these, is routed with no violation but has not been through the sign-off command.

The RTL is frozen (the plan, RTL freeze). Since the freeze, two changes were made, for a timing report and a simulation report:
the edge input's queue count takes the accept signal as a late select (commit 20d914f), and the
assertions arm after three edges in reset (commit 3a81f43, from the top's gate-level simulation). The
partition measures 123.12 um square (15,159 um2), with 3,730.0 um2 of standard cells at 54.6%
utilization.

## Targets and results

Figures come from the runs under `build/` named in the last column. The partition figures are
from `signoff run signoff/voxel_partition.toml --record` on partition route 4 after its hold ECO
(commit 1f36c6f). The top's figures are from its route 5 (built at commit 5cbf0a6, with the
route-4 partition views) and its full sign-off run.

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
| Top detailed route | clean | 0 violations (route 5, 52 minutes; route 6, 58 minutes); DRC, LVS, grid and routing pass in sign-off | top route 5 sign-off run |
| Top equivalence with its synthesized netlist | equal | `wd_in[114]` of the edge queue differs (scan reorder moved a shared buffer; fixed in route 6, not yet signed off) | top route 5, sign-off equiv |
| Top setup and hold, extracted | 0 ps | setup -0.7 ps at SS (2 endpoints), functional hold met, shift hold -12.5 ps on `reg_rst_n` | top route 5, sign-off slack |
| Top grid and LVS | clean | pass | top route 5 sign-off run |
| Flat timing across the hierarchy | 0 ps | setup -93.4 ps at SS on 165 endpoints (partition boundaries +17.3 to +109.3 ps), hold -17.6 ps at FF on 44 | `make flat-timing`, top route 4 |
| Flat clock insertion and skew over every register | 595 ps, 100 ps | 587.0 ps (pass), 134.7 ps (fail) over 23,893 registers | `make clock-skew`, top route 4 |
| Top scan flush, routed | pass | pass, 84 chains, 23,972 flops | `make scan-flush-top`, top route 5 |
| Top SLVT share | at most 28% | 5.1% | `make slvt-share`, top route 5 |
| Top DRC, IR drop, power | clean, 2%, reported | DRC pass (182 of 910 windows, 37 minutes); IR drop and power not judged, the workload fails on the final netlist | top route 5 sign-off run |

Timing figures rest on the SRAMs' typical-only views, with 10% derates, so they are estimates.
`runs/` holds the table of runs and a record of each run that decided something.

## Open items

- Route 6 of the top (commit 1f36c6f: scan reorder that keeps shared buffers and checks every
  flop's functional loads, reset ports hold-timed in the flow, slew repair 35% under the limit,
  10 ps setup margin) is routed with no violation and has not been run through the sign-off
  command, the flat timing or the clock skew check.
- Route 5's misses (`signoff/pending`): equivalence and rtl at `wd_in[114]`, rtl also on the
  pose interpolator's 16 `fraction` registers, which synthesis feeds from registers of its own
  (`reciprocal`) that fold the reciprocal table into the interval register; gate-level
  simulation, power and IR drop behind the equivalence fault; 163 slew faults; setup -0.7 ps;
  shift hold -12.5 ps; one port register 52.9 ps from the mean arrival; clock slew 60.08 ps.
- Flat timing and the flat clock skew check were not run on route 5; their last figures are
  route 4's (flat skew 134.7 ps against 100 ps).
- The reorder's functional-load check has not yet been seen to fail on a bad input.
- The partition's hold ECO leaves the worst hold at +1.1 ps at FF, while flat timing read hold
  inside a block 4 to 6 ps worse than alone on other designs; the flat check of the next top run
  will show it.
- The partition's internal clock latency is 262 ps against 220 ps planned.
- Surviving mutants at both levels are named in the sign-off runs' notes and the verification
  plan. One coverage exclusion (the transform chain's WAIT state) is given with its reason.
- The top's cell count is 2.5 times the statement of work's estimate, mainly the crossbar lanes,
  the drain buffers and the transform unit's multipliers.
- The bench's six runs take 116 s together, above the sign-off command's 40 s guide for keeping
  gate-level simulation and mutants fast; each run is within its 40 s.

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
| `make -f flow/Makefile finish-top` | Top from synthesis to GDS, after the partition |
| `make -f flow/Makefile eco-hold-partition` | The partition's hold ECO by threshold swaps on its routed database (part of `make signoff`) |

`.ci/run` checks that the tools are present and calls `make ci`. The documents are in `doc/`:
the plan, the interface specification, the physical design, the design review, the protocol
models and the verification plan.
