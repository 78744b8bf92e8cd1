# Voxelizer

A swept-volume voxelizer for a manipulator motion-planning accelerator. It takes edges of a
seven-joint arm as 256-bit records on its west port, interpolates up to 32 poses an edge, chains
eight body transforms a pose and sets the surface voxels of every body in a 64x64x64 occupancy
grid, which it returns and clears as a 256-bit stream on its east port. A request-and-acknowledge
register port on its own clock loads templates, link constants and the sine table. The block is
written in SystemVerilog for ASAP7 at 1.1 GHz at SS (0.63 V, 100 C): a top, `voxelizer`, with 3
SRAMs, around four hardened copies of `voxel_partition`, each with 5 SRAMs.

![Top after routing, from its GDS: the partitions' contents and the supply grid](runs/voxelizer_gds.png)

The design is **not signed off**. The partition (route 4 with its threshold-swap hold ECO) gives
SIGNOFF PASS in its full sign-off run. The top is route 7, the first built with its whole supply
grid at the floorplan from a written current budget (Physical design, Power grid), followed by the
scripted top ECO. Route 7's full sign-off run passes every check but one: static IR drop is 1.14%
on VDD and 1.19% on VSS (limit 2%, budget 1.8%; route 6 read 4.61%), DRC, LVS and routing are
clean, setup is +3.8 ps at SS and hold +6.2 ps at FF, and the one miss is hold in shift mode at
the two reset synchronizers (-23.6 ps). The top ECO puts a delay cell ahead of each, and the
ECO'd database passes slack, electrical, clocks, equivalence and routing in an `--only` run
(shift hold +2.6 ps at SS); its full run, DRC and IR included, is still to come. Flat setup
across the hierarchy now passes at +26.1 ps. Of the project's own checks, the published clock
insertion puts 184 of the 1,062 stream port registers outside its 15 ps window, and the
partition's hold margin is short of the 4 to 6 ps that flat timing costs it. Each open item is in
`signoff/pending` and below.

The RTL is frozen (the plan, RTL freeze). Since the freeze, two changes were made, for a timing report and a simulation report:
the edge input's queue count takes the accept signal as a late select (commit 20d914f), and the
assertions arm after three edges in reset (commit 3a81f43, from the top's gate-level simulation). The
partition measures 123.12 um square (15,159 um2), with 3,730.0 um2 of standard cells at 54.6%
utilization, and the die 258.228 x 342.36 um (88,407 um2).

## Targets and results

Figures come from the runs under `build/` named in the last column. The partition figures are
from `signoff run signoff/voxel_partition.toml --record` on partition route 4 after its hold ECO
(commit 1f36c6f). The top's figures are from the full sign-off run on top route 7 (commit
6de2584, `build/signoff/voxelizer.route7`) and the project's own checks on the same files;
route 6, the top before the grid was rebuilt, is named where a figure is its.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained sets a cycle, 32-pose edges, drains included | at least 3.4 (3.2 at queue depth 4) | 3.72 at depth 4 | signoff bench, `workload` |
| Sets a cycle while sets flow | reported | 3.83 | signoff bench, `workload` |
| Sets a cycle, 8-pose edges | reported | 3.40 | signoff bench, `workload` |
| Coverage, lines and branches | 90% | top 100% and 100% (one exclusion), partition 100% and 100% | top route 7, partition route 4 |
| Mutants caught at the top, all and control | 85%, 70% | 97% (29 of 30), 85% (17 of 20) | `--only lock,design,bench,mutants` with the mirrored edges |
| Mutants caught at the partition, all and control | 85%, 70% | 100% (30 of 30), 95% (19 of 20) | the same, partition |
| Partition setup at SS | 0 ps | +23.9 ps | partition sign-off run |
| Partition hold at FF | at least 4 to 6 ps for flat timing | +1.1 ps (+2.0 ps under the top's straps) | partition sign-off run, `make context-extraction` |
| Partition DRC, LVS, equivalence, gate-level simulation | clean | pass | partition sign-off run |
| Partition IR drop | 1% (0.9% at stock) | 0.57% | partition sign-off run |
| Partition power, top workload | reported | 42.6 mW | partition sign-off run |
| Partition outline | 14,900 to 15,400 um2 | 15,159 um2 | partition sign-off run |
| Partition utilization | 54% | 54.6% | `make utilization`, route 4 |
| Partition clock latency and skew inside | 220 ps planned | 262 ps mean at SS, 27.8 ps skew | partition sign-off run |
| Partition SLVT share | at most 28% | 15.3% | `make slvt-share`, route 4 after its ECO |
| Partition under the top's straps | move of at most 3 ps, else flat timing takes it | 1.6% more capacitance on its M6 nets, one setup endpoint 5.8 ps later, so flat timing takes the strapped SPEFs | `make context-extraction` |
| Scan chains | at most 400 flops | partition 16 of 268 to 269, top 19 of 353 to 354 and 83 on `reg_clk` | scan flush, floorplan check |
| Four-state reset simulation | no unknown control output | pass | `make fourstate` |
| Top cells | about 16,000 | 39,835 at synthesis, 41,526 routed | top route 7 |
| Top die | at most 89,000 um2 | 88,407 um2 | top route 7 |
| Top global and detailed route | clean | no overflow; 0 violations after six passes (80 minutes) | top route 7 |
| Top equivalence, rtl, gate-level simulation | pass | pass | top sign-off run, route 7 |
| Top setup at SS, extracted | 0 ps | +3.8 ps (`edge_data[87]` into the edge input) | top sign-off run, route 7 |
| Top hold, extracted, functional | 0 ps | +6.2 ps at FF, +2.9 ps at SS | top sign-off run, route 7 |
| Top hold in shift | 0 ps | -23.6 ps at SS, -21.5 ps at FF at the reset synchronizers; +2.6 ps at SS and +6.2 ps at FF after the top ECO | top sign-off run, route 7; `--only` run after its ECO |
| Top port skew, clock slew, electrical | pass | pass | top sign-off run, route 7 |
| Top IR drop | 2% (1.8% budgeted) | VDD 1.14%, VSS 1.19% (route 6: 4.61% and 3.94%) | top sign-off run, route 7 |
| Top DRC, LVS, routing, grid | clean | pass (DRC 0, 99 minutes under load) | top sign-off run, route 7 |
| Top power, sustained workload | reported | 214.4 mW at TT with the four partitions | top sign-off run, route 7 |
| Flat setup at SS across the hierarchy, ports from the published insertion | 0 ps | +26.1 ps (partition boundaries +87.2 to +169.0 ps) | `make flat-timing`, route 7 |
| Flat hold at FF across the hierarchy | 0 ps | +6.2 ps (partition boundaries +20.5 to +27.6 ps) | `make flat-timing`, route 7 |
| Published clock insertion | reported | 524.6 ps at SS, 352.7 ps at FF (mean clk arrival over 23,893 registers, flat, without derate) | `make clock-skew`, route 7 |
| Stream port registers within 15 ps of it | all | 878 of 1,062 at SS (-19.5 to +11.4 ps), 853 at FF | `make clock-skew`, route 7 |
| Flat clock insertion and skew | 580 ps, 100 ps | 571.3 ps, 62.4 ps over 23,893 registers | `make clock-skew`, route 7 |
| Top SLVT share | at most 28% | 5.1% (2,123 of 41,526 cells) | `make slvt-share`, route 7 |
| Partition after the kit-update ECO | sign-off on the updated kit | every check passes but `record`; setup +7.5 ps, hold +7.5 ps, IR 0.58%, 0 banned instances (6 swapped, 3 delay cells added) | `signoff run signoff/voxel_partition_eco.toml` |

Timing figures rest on the SRAMs' typical-only views, with 10% derates, so they are estimates.
`runs/` holds the table of runs and a record of each run that decided something, and the layout
pictures drawn from the GDS (`make -f scripts/pictures.mk pictures`).

## Open items

- Route 7 after its ECO has had only the `--only` run (parasitics, slack, electrical, clocks,
  equivalence, routing). Its full run is next. The flow's own hold repair does not see the shift
  constraints, so the reset ports' miss comes back in every build and the ECO mends it each time.
  `runs/signoff.csv` still holds route 6's recorded figures, so the full run's `record` check
  reads route 7's shift hold against them.
- Clock reference (`signoff/pending`, `clock_reference`): 184 of 1,062 stream port registers sit
  more than 15 ps from the published insertion at SS, 209 at FF. The spine's leaves were
  balanced on estimated clock wires, which read the spine about 20 ps later than extraction.
- Partition hold margin (`signoff/pending`, `partition_hold_margin`): +1.1 ps at FF (at a `scan_in`
  port with its 0 ps input delay) against the 4 to 6 ps that flat timing costs a block's inside;
  flat hold across the die passes at +6.2 ps. A second threshold-swap round found no swap left
  on the two worst endpoints, so the partition needs hold buffers in its own flow and a rebuild,
  which also brings its wider M6 pins (review G1) and its clock latency (262 ps against 220 ps).
- The partition's hold ECO left 111 flops at RVT and the flow's repair 6 at SLVT, and route 7's
  repair 139 at RVT, where the plan keeps flops at LVT. The flow now bars SLVT flops.
- Route 7's M7 straps over a partition are 22 pairs from 7.56 um, one pair short of symmetric
  about the centre line at the far edge; the context extraction measured each orientation as
  built. An offset of 1.56 um gives 23 symmetric pairs.
- Not run on route 7 yet: the scan flush, the four-state simulation on its netlist, the scan
  reorder guard and the hand-off views of the top; they ran on route 6.
- Kit-update ECO: the partition's ECO (`make -f flow/kit/kit.mk eco-kit-partition`) swaps its six
  SLVT flops, repairs on the new RC and routes clean; its full run on the updated kit passes every
  check but `record` (no recorded row yet), with hold +7.5 ps at FF and no banned instance
  (`runs/partition_kit_eco.rst`). The top's ECO is scripted (`eco-kit-top`) and has not run on
  route 7; the ECO hand-off views and the ECO's flat timing and published insertion are still to
  come.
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
| `make signoff` | Every level from RTL to GDS, views, the sign-off command on both levels, then the project's own checks and their fault tests (hours, outside CI) |
| `make own-checks` | Four-state reset simulation, scan flush of both levels, the scan reorder's guard, flat timing at SS and FF, the published clock insertion with the port registers' window, clock insertion and skew, SLVT share, utilization, the bumps' feed points, each with its fault target |
| `make lint` | Verilator lint of the whole RTL |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the Murphi models (outside CI, about five minutes at four threads) |
| `make -f flow/Makefile finish-partition views-partition` | Partition to GDS and its timing views, one corner a session |
| `make -f flow/Makefile finish-top` | Top from synthesis to GDS, after the partition |
| `make -f flow/Makefile eco-hold-partition` | The partition's hold ECO by threshold swaps on its routed database (part of `make signoff`) |
| `make -f flow/Makefile eco-top` | The top's ECO on its routed database: delay cells for hold at the reset synchronizers and a named port register's leaf (part of `make signoff`) |
| `make ir-estimate`, `make bump-feeds-check` | The top's static drop on a placed database before sign-off, and the bumps' feed points against the grid |
| `make context-extraction` | The partition extracted under the top's straps in each orientation, for flat timing |
| `make -f flow/handoff.mk handoff handoff-check` | Hand-off views of both levels and their check (part of `make signoff`) |
| `make -f flow/kit/kit.mk kit-update banned-cells-partition` | The kit update under `build/kit` and the banned-instance count |

`.ci/run` checks that the tools are present and calls `make ci`. The documents are in `doc/`:
the plan, the interface specification, the physical design, the design review, the protocol
models and the verification plan.
