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
run gives SIGNOFF OPEN, on 5.6 ps of hold at FF on two chain-input endpoints. The top (route 4)
is placed on the floorplan with its chain ports at the spine ends, has its clock tree, and routes
globally without overflow; its detailed route, GDS and sign-off run are not complete (see Open
items).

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
| Mutants caught at the top, all and control | 85%, 70% | 93% (28 of 30), 80% (16 of 20) | signoff mutants, top (before the paced row-storm edges) |
| Mutants caught at the partition, all and control | 85%, 70% | 93% (28 of 30), 90% (18 of 20) | partition sign-off run |
| Partition setup at SS | 0 ps | +23.9 ps | partition sign-off run |
| Partition hold at FF | 0 ps | -5.6 ps on 2 chain-input endpoints (pending) | partition sign-off run |
| Partition DRC, LVS, equivalence, gate-level simulation | clean | pass | partition sign-off run |
| Partition IR drop | 1% | 0.57% | partition sign-off run |
| Partition power, top workload | reported | 42.6 mW | partition sign-off run |
| Partition utilization | 54% | 54.6% | `make utilization`, route 4 |
| Partition cells | about 21,000 | 21,477 at synthesis | partition sign-off run |
| Partition clock latency and skew inside | 220 ps planned | 262 ps mean at SS, 27.8 ps skew (sign-off's own measure) | partition sign-off run |
| SLVT share | at most 28% a level | partition 15.4% (route 3), top 7.9% (route 3 clock tree) | `make slvt-share` |
| Scan chains | at most 400 flops | partition 16 of 268 to 269, top 19 of 353 to 354 and 83 on `reg_clk` | scan flush, floorplan check |
| Scan flush, every chain | pass | partition pass (route 4, 16 chains, 4,294 flops), top pass (route 3 clock tree) | `make scan-flush-partition`, `scan-flush-top` |
| Four-state reset simulation | no unknown control output | pass | `make fourstate` |
| Top cells | about 16,000 | 39,835 at synthesis (2.5 times the estimate) | top synthesis |
| Top placed setup at SS, ideal clocks | within 45 ps | -199.7 ps (route 4, `edge_valid` to the queue count); -23.0 ps after the edge-input change and BUFx4f port buffers | top place 4, top place 5 |
| Top setup at SS after its clock tree | 0 ps | -98.5 ps on 23 endpoints (route 4); +0.5 ps (clock tree 3) | top clock tree |
| Clock insertion delay | at most 595 ps | spine registers 516 to 592 ps at SS, estimated (clock tree 3); partition pins 302 ps | top clock tree 3 |
| Clock skew over the die | at most 100 ps | not measured flat; spine registers 113 ps before leaf balancing and 76 ps after (clock tree 3), partition 28 ps inside | top clock tree 3, partition sign-off run |
| Top global route overflow | none | 0 (4,007 in route 3) | top route 4 |
| Top detailed route, GDS, DRC, LVS, IR drop, flat timing | per the statement of work | not complete | top route 4 |

Timing figures rest on the SRAMs' typical-only views, with 10% derates, so they are estimates.
`runs/` holds the table of runs and a record of each run that decided something.

## Open items

- The top's detailed route (route 4) had not converged when this was written, so the top has no
  GDS, no sign-off run, no flat timing and no flat insertion or skew figure yet.
- The top of route 4 was built before the edge-input change and the clock-leaf balancing, which
  took setup after the tree from -98.5 ps to +0.5 ps in a run through the clock tree. The top must
  be built again from synthesis with them and with the route-4 partition views.
- Partition hold at FF: -5.6 ps on 2 chain-input endpoints (signoff/pending). The scripted hold
  ECO (`make -f flow/Makefile eco-hold-partition`) added its buffer but its detailed route left
  175 metal spacing faults on clock nets, so it is outside the normal flow until it routes clean.
- Clock: the partition's internal latency is 262 ps against the 220 ps planned, and the top's
  spine registers reach 592 ps, close to the 595 ps cap; the die's flat skew is not measured.
- Two partition mutants survive (a set-credit term in `set_output` and the issue test in a bank
  queue's push), and a control mutant in the bank engine's port-free term cannot be seen at the
  ports; the top's mutants were last run before the paced row-storm edges. Surviving top mutants
  are listed in the verification plan, and one coverage exclusion (the transform chain's WAIT
  state) is given with its reason.
- The top's cell count is 2.5 times the statement of work's estimate, mainly the crossbar lanes,
  the drain buffers and the transform unit's multipliers.
- The bench's six runs take 116 s together on the sign-off machine, above the sign-off command's
  40 s guide for keeping gate-level simulation and mutants fast; each run is within its 40 s.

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
