# Voxelizer

A swept-volume voxelizer for a manipulator motion-planning accelerator. It takes edges of a
seven-joint arm as 256-bit records on its west port, interpolates up to 32 poses an edge, chains
eight body transforms a pose and sets the surface voxels of every body in a 64x64x64 occupancy
grid, which it returns and clears as a 256-bit stream on its east port. A request-and-acknowledge
register port on its own clock loads templates, link constants and the sine table. The block is
written in SystemVerilog for ASAP7 at 1.1 GHz at SS (0.63 V, 100 C): a top, `voxelizer`, with 3
SRAMs, around four hardened copies of `voxel_partition`, each with 5 SRAMs.

![Partition after routing](runs/voxel_partition_route.png)

The design is **not signed off**. The partition (route 4) is routed to GDS and its full sign-off
run gives SIGNOFF OPEN, on 5.6 ps of hold at FF on two chain-input endpoints. The top (route 4) is
routed to GDS with one spacing fault, but its netlist is not equal to the RTL: the scan reorder
after the clock tree moved one functional output (`result_data[75]`). Its sign-off run, without
the function checks and the deck, gives SIGNOFF FAIL, and every miss is listed in
`signoff/pending`. The fixes found since (scan reorder, edge input, port buffers, clock leaves)
are committed but the top has not been built again with them.

The RTL is frozen (the plan, RTL freeze). Since the freeze, one change was made for a timing report:
the edge input's queue count takes the accept signal as a late select (commit 20d914f). The
partition measures 123.12 um square (15,159 um2), with 3,730.0 um2 of standard cells at 54.6%
utilization.

## Targets and results

Figures come from the runs under `build/` named in the last column. The partition figures are
from `signoff run signoff/voxel_partition.toml` on partition route 4 (commit 0799950). The top's
route 4 was built at commit 3ead65f, before the edge-input change and the clock-leaf balancing;
its "clock tree 3" figures come from a run of commit df26a40 through the clock tree with the
route-3 partition views.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained sets a cycle, 32-pose edges, drains included | at least 3.4 (3.2 at queue depth 4) | 3.72 at depth 4 | signoff bench, `workload` |
| Sets a cycle while sets flow | reported | 3.83 | signoff bench, `workload` |
| Sets a cycle, 8-pose edges | reported | 3.40 | signoff bench, `workload` |
| Coverage, lines and branches | 90% | top 100% and 100% (one exclusion), partition 100% and 100% | signoff coverage, partition route 4 |
| Mutants caught at the top, all and control | 85%, 70% | 93% (28 of 30), 80% (16 of 20) | signoff mutants, top, `make ci` at df26a40 |
| Mutants caught at the partition, all and control | 85%, 70% | 93% (28 of 30), 90% (18 of 20) | partition sign-off run |
| Partition setup at SS | 0 ps | +23.9 ps | partition sign-off run |
| Partition hold at FF | 0 ps | -5.6 ps on 2 chain-input endpoints (pending) | partition sign-off run |
| Partition DRC, LVS, equivalence, gate-level simulation | clean | pass | partition sign-off run |
| Partition IR drop | 1% | 0.57% | partition sign-off run |
| Partition power, top workload | reported | 42.6 mW | partition sign-off run |
| Partition utilization | 54% | 54.6% | `make utilization`, route 4 |
| Partition cells | about 21,000 | 21,477 at synthesis | partition sign-off run |
| Partition clock latency and skew inside | 220 ps planned | 262 ps mean at SS, 27.8 ps skew (sign-off's own measure) | partition sign-off run |
| Partition SLVT share | at most 28% | 15.3% | `make slvt-share`, route 4 |
| Scan chains | at most 400 flops | partition 16 of 268 to 269, top 19 of 353 to 354 and 83 on `reg_clk` | scan flush, floorplan check |
| Partition scan flush, routed | pass | pass, 16 chains, 4,294 flops | `make scan-flush-partition`, route 4 |
| Four-state reset simulation | no unknown control output | pass | `make fourstate` |
| Top cells | about 16,000 | 39,835 at synthesis (2.5 times the estimate) | top synthesis |
| Top placed setup at SS, ideal clocks | within 45 ps | -199.7 ps (route 4, `edge_valid` to the queue count); -23.0 ps after the edge-input change and BUFx4f port buffers, with the route-3 partition views | top place 4, top place 5 |
| Top setup at SS after its clock tree | 0 ps | -98.5 ps on 23 endpoints (route 4); +0.5 ps (clock tree 3) | top clock tree |
| Clock insertion after leaf balancing | at most 595 ps | spine registers 516 to 592 ps at SS, estimated; partition pins 302 ps | top clock tree 3 |
| Spine skew before and after leaf balancing | at most 100 ps over the die | 113 ps and 76 ps among the spine's registers, estimated; partition 28 ps inside | top clock tree 3, partition sign-off run |
| Top global route overflow | none | 0 (4,007 in route 3) | top route 4 |
| Top detailed route | clean | 1 M5 spacing fault and 1 short, register pins on the south channel's VSS strap | top route 4, sign-off routing |
| Top equivalence with its synthesized netlist | equal | `result_data[75]` differs (scan reorder fault, fixed after route 4) | top route 4, sign-off equiv |
| Top setup and hold, extracted | 0 ps | setup -59.2 ps at SS (48 endpoints), hold -31.1 ps at FF (107 endpoints) | top route 4, sign-off slack |
| Top grid and LVS | clean | 33 VSS pins of the south channel's bottom row cut off, one port shorted to VSS | top route 4, sign-off grid and lvs |
| Flat timing across the hierarchy | 0 ps | setup -93.4 ps at SS on 165 endpoints (partition boundaries +17.3 to +109.3 ps), hold -17.6 ps at FF on 44 | `make flat-timing`, top route 4 |
| Flat clock insertion and skew over every register | 595 ps, 100 ps | 587.0 ps (pass), 134.7 ps (fail) over 23,893 registers | `make clock-skew`, top route 4 |
| Top scan flush, routed | pass | pass, 84 chains, 23,972 flops | `make scan-flush-top`, top route 4 |
| Top SLVT share | at most 28% | 7.7% | `make slvt-share`, top route 4 |
| Top DRC, IR drop, power | clean, 2%, reported | not judged: the deck did not finish in the session, and the workload fails on the final netlist | top route 4 |

Timing figures rest on the SRAMs' typical-only views, with 10% derates, so they are estimates.
`runs/` holds the table of runs and a record of each run that decided something.

## Open items

- The top must be built again from synthesis with the fixes made after route 4: the scan reorder
  that moved `result_data[75]` (equivalence, gate-level simulation, power and IR drop fail on
  route 4 because of it), the edge input's late select, the BUFx4f port buffers and the clock-leaf
  balancing, which took setup after the tree from -98.5 ps to +0.5 ps in a run through the tree.
- The register port's M5 pins stand on the south channel's VSS strap, which gives the top's one
  spacing fault, a short and a VSS open in the channel's bottom row; the pin region must avoid
  the straps.
- The top skipped the repair after global routing, which stopped on DRT-9419, and has 145 slew
  faults and hold misses at FF and in shift.
- Flat skew is 134.7 ps against 100 ps, and the port registers stand up to 90 ps from the mean.
  The leaf balancing is expected to help and has not been routed.
- The top's DRC deck, the top's function checks on the current bench and a full top sign-off run
  have not completed. The partition's sign-off run must also be run again, since the top's RTL
  changed after it (the levels check).
- Partition hold at FF: -5.6 ps on 2 chain-input endpoints. The scripted hold ECO
  (`make -f flow/Makefile eco-hold-partition`) left 175 metal spacing faults on clock nets, so it
  is outside the normal flow until it routes clean.
- The partition's internal clock latency is 262 ps against 220 ps planned.
- Two partition mutants survive, and a control mutant in the bank engine cannot be seen at the
  ports (the verification plan). Four top mutants survive, and one coverage exclusion (the
  transform chain's WAIT state) is given with its reason.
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
| `make -f flow/Makefile eco-hold-partition` | The partition's hold ECO on its routed database, outside the normal flow |

`.ci/run` checks that the tools are present and calls `make ci`. The documents are in `doc/`:
the plan, the interface specification, the physical design, the design review, the protocol
models and the verification plan.
