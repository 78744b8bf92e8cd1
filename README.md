# Voxelizer

A swept-volume voxelizer for a manipulator motion-planning accelerator. It takes edges of a
seven-joint arm as 256-bit records on its west port, interpolates up to 32 poses an edge, chains
eight body transforms a pose and sets the surface voxels of every body in a 64x64x64 occupancy
grid, which it returns and clears as a 256-bit stream on its east port. A request-and-acknowledge
register port on its own clock loads templates, link constants and the sine table. The block is
written in SystemVerilog for ASAP7 at 1.1 GHz at SS (0.63 V, 100 C): a top, `voxelizer`, with 3
SRAMs, around four hardened copies of `voxel_partition`, each with 5 SRAMs.

![Top level after placement](runs/voxelizer_place.png)

The design is **not signed off**. Both levels are placed; nothing is routed yet.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained sets a cycle, 32-pose edges, drains included | at least 3.4 (3.2 at queue depth 4) | 3.72 at depth 4 | bench `workload`, RTL |
| Sets a cycle while sets flow | reported | 3.83 | bench `workload`, RTL |
| Sets a cycle, 8-pose edges | reported | 3.40 | bench `workload`, RTL |
| Bench runs passing on RTL | all | 6 of 6, 34 to 41 s | signoff lock, design, bench |
| Mutants caught, all modules | 85% | 93% (28 of 30) | signoff mutants, second run |
| Mutants caught, control | 70% | 80% (16 of 20) | signoff mutants, second run |
| Setup at SS, partition | 0 ps | 0 ps, worst register path +59.7 ps (ideal clock) | partition place 3 |
| Setup at SS, partition after clock tree | 0 ps | -5.9 ps (depth 8) | partition clock tree 2 |
| Hold at FF, partition after clock tree | 0 ps | -27.4 ps (depth 8) | partition clock tree 2 |
| Setup at SS, top | 0 ps | -1,520 ps into the partitions (views without a tree), +12.0 ps on its own register paths | top place 2 |
| Partition utilization | 54% | 52% at placement, sized for 54% to 58% after the tree | partition place 3 |
| Partition shape | square | 123.12 um square die, 120.96 um core | partition place 3 |
| Partition cells | about 21,000 | 21,482 at synthesis (29,161 at depth 8) | partition synthesis at depth 4 |
| Top cells | about 16,000 | 39,835 at synthesis (2.5 times the estimate) | top place 1 |
| Top scan chains | at most 400 | 353 to 354 (19 clk), 83 (reg_clk) | top place 2 |
| SLVT share | at most 28% a level | 12.8% (partition, depth 8) | partition place 2 |
| Partition clock latency | 220 ps inside | 193 to 204 ps (depth 8) | partition clock tree 2 |
| Scan chain length | at most 400 | 268 to 269 (partition) | partition place 3 |
| Insertion delay, skew, IR drop, DRC, LVS | per the statement of work | not run | |

Every timing figure is from placement or the clock tree, with estimated wires, and rests on the
SRAMs' typical-only views, so it is an estimate. `runs/` holds the table of runs and a record of
each run that decided something. The figures come from the commit that adds this table, except those marked depth 8, which come
from the runs of commit `37aa8af`.

## Open items

- Routing, parasitics and full sign-off at both levels, flat timing, insertion delay, skew and
  static IR drop have not been run.
- Two mutants that cannot be seen at the ports survive (doc/verification.rst says why).
- The top's `result_ready` to `EDGE_COUNT` path missed by 199 ps at placement; the RTL fix is in
  but not yet placed.
- The top's cell count is 2.5 times the statement of work's estimate, mainly the crossbar lanes,
  the drain buffers and the transform unit's multipliers.
- The bank model in Murphi admits sets to a full queue slightly differently from the RTL; the
  protocol models note says how.
- The project's own scan shift simulation, four-state reset simulation, flat timing, skew,
  insertion delay and SLVT scripts are not written yet.

## Building

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus, KLayout, Python 3, and Debian's `rumur` for the protocol models.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: bench, mutants and early sign-off of both levels, the partition through global placement with the flow gate, the floorplan and scan check and its fault test |
| `make lint` | Verilator lint of the whole RTL |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the Murphi models (outside CI, about five minutes) |
| `make -f flow/Makefile place-partition` | Partition through detailed placement |
| `make -f flow/Makefile place-top` | Top through detailed placement, after the partition |

`.ci/run` checks that the tools are present and calls `make ci`. The documents are in `doc/`:
the plan, the interface specification, the physical design, the design review, the protocol
models and the verification plan.
