Top routing
===========

Pin access
----------

The first global route of the top stopped in pin access:

::

    [ERROR DRT-0073] No access point for u_partition_sw/clk (voxel_partition).
    [ERROR DRT-0073] No access point for u_partition_nw/clk (voxel_partition).
    [ERROR DRT-0073] No access point for u_partition_ne/cfg_addr[0] (voxel_partition).
    [ERROR DRT-0073] No access point for u_partition_se/cfg_addr[0] (voxel_partition).

The partition's M5 pins lie on its own M5 tracks (12 + 48k nm), which the top shares for the
copies at R0 and MX. The mirrored copies (MY, R180) stand at x = 135.108 um, which puts their pins
at 24 + 48k nm, half a pitch off the top's tracks. The partition's clock pin is placed 1 um from
its corner without rounding to a track, and sits 4 nm off in the partition itself. Most pins off
the grid were still reached, but these four were not.

We tried the top's M5 tracks at other offsets in pin access alone (about 7 minutes a try):

.. list-table::
   :header-rows: 1

   * - M5 track offsets (nm, mod 48)
     - Pins without access
   * - 12 (stock)
     - SW and NW ``clk``, SE and NE ``cfg_addr[0]``
   * - 8
     - ``cfg_addr[0]`` of all four
   * - 12, 36
     - SW and NW ``clk``, SE and NE ``cfg_addr[0]``
   * - 8, 12, 24
     - SE and NE ``clk``
   * - 8, 12, 24, 28
     - none

The top's global route hook now adds the three extra M5 track patterns. The lasting fix is in the
partition and the floorplan, and is open: the partition's clock pin on a track, and the mirrored
copies 12 nm further west (a channel of 11.976 um), which puts every mirrored pin on the top's
grid.

The same run showed that the top's own clock pin had no access point either (DRT-0074): it was a
stub on M7 at the west edge, 26 nm off the M7 tracks. It is now on the south edge at
x = 0.976 um, on an M7 track, where its wire runs straight north over the SW partition.

Congestion over the north partitions
------------------------------------

With pin access through, global routing left overflow that 30 extra iterations did not remove:

::

    M2              645751        147872           22.90%             2 /  0 / 882
    M3              840465        219234           26.08%             0 /  2 / 365
    M4              641006        134363           20.96%             1 /  0 / 415
    M5             2739321        175382            6.40%             0 /  1 / 124
    [ERROR GRT-0116] Global routing finished with congestion.

All 1,795 congested cells lie over the NW and NE partitions, and every net in them is a chain
port net (``scan_in``, ``scan_out`` and the top chains' output buffers). The chain ports sit on
the north die edge above the north partitions, where only M7 is free. The router puts horizontal
runs there, over layers that the partitions' obstructions close, and cannot move them off. The
extra M5 track patterns also counted four times as M5 capacity (2,739,321 against 657,326 with
one pattern), so the top now derates M5 to its one-pattern capacity.

The stock global-route step stops on the overflow in its incremental routes after repair, which
take no ``-allow_congestion``. The top's global route is therefore a step of its own
(``flow/voxelizer/global_route.tcl``): one route with the overflow allowed (4,007 overflowing
cells with M5 derated), no repair after it, and a detailed route capped at four iterations so
that the run reaches GDS.

The fix is in the floorplan and is open: the chain ports belong where the spine reaches a die
edge (the mouth of the north channel or the spine's ends), not over a partition.

Route 3 ran this step to global routing (the same 4,007 overflowing cells) and started the capped
detailed route, which was stopped after 10% of its first iteration for lack of time. The top has
no routed database yet.

Route 4
-------

The overflow came in two layers. The chain stitch placed each top chain's port buffer at its
port, on the die edge over a north partition, and the legalizer moved it into the north channel
mouth; the repair after placement also buffered the long port nets, and its buffers landed
there too (``wire2409`` at 125.3, 336.7 um for ``scan_in[15]``, whose port is at x = 45.1 um).
Every such net then ran along the die edge over the partition. With the buffers placed straight
below their ports in the spine and the nets kept from repair, a trial route still left 2,722
overflowing cells, all on chain-port nets over the north partitions:

::

    M2              645806        143764           22.26%             2 /  0 / 1579
    M3              840465        229166           27.27%             0 /  2 / 616
    M4              641006        126528           19.74%             1 /  0 / 330
    M5              667820        144214           21.59%             0 /  1 / 194
    Total          3736218        717219           19.20%             4 /  3 / 2722

M7's capacity in the router (473,953) is about what the spine and channels alone give it, beside
M5's 667,820 there, which suggests that the router counts M7 over the partitions as closed too. We
did not check this further. The chain ports now stand at the two ends of the
spine, where each partition's chain pins are a few um away. The first global route of route 4
has no overflow:

::

    M2              645784        141483           21.91%             0 /  0 /  0
    M3              840465        189630           22.56%             0 /  0 /  0
    M4              641006        111166           17.34%             0 /  0 /  0
    M5              667820        127467           19.09%             0 /  0 /  0
    M6              467168         61733           13.21%             0 /  0 /  0
    M7              473953          7625            1.61%             0 /  0 /  0
    Total          3736196        639104           17.11%             0 /  0 /  0

The stock global-route step then repairs timing on the routed estimate, and its hold pass
stopped after 28 minutes on a buffer that its setup pass had removed:

::

    [ERROR DRT-9419] Inst place5935 not found in insts_set_

The top now skips that repair (``SKIP_INCREMENTAL_REPAIR``) and keeps the repair of its clock-tree
step, which ended at -98.5 ps setup on 23 endpoints and +8.0 ps hold with estimated wires.

Detailed route
~~~~~~~~~~~~~~

The detailed route of route 4 took 73 minutes on 8 threads and went from 12,934 violations in its
first iteration through 1,725, 1,259 and 58 to 3 by the fifth, and ended after 64 iterations with
one:

::

    violation type: Metal Spacing
        srcs: net:reg_rdata[27] net:VSS
        bbox = (129.9600, 0.0000) - (129.9840, 0.1310) on Layer M5

The register port's M5 pins in the mouth of the south channel stand beside the channel's VSS
strap there, and the pin placer did not keep them clear of it. The flow's own drop analysis in
the final report then stopped on the same region:

::

    [WARNING PSM-0039] Unconnected instance input339/VSS at location (131.220um, 0.000um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The 31 cells of the channel's bottom row, between x = 125 and 133 um, have their VSS rail cut off
from the grid. Both faults need the register pins kept off the channel's M5 straps, which is a
floorplan change and is open. For route 4, the final report was written again with the flow's
drop analysis left out (``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` empty on the command line),
so that the sign-off command judges the grid and the drop itself.

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/voxelizer.toml`` ran on route 4 in three parts for time: the logic, layout
and timing checks, the deck alone, and power with IR drop. The function checks (bench, coverage,
mutants) were left to CI, and ``rtl`` and ``gatesim`` were not run. The first part gave SIGNOFF
FAIL, with 11 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Route 4
   * - equiv
     - ``result_data[75]`` differs from the synthesized netlist
   * - slack
     - setup -59.2 ps at SS (48 endpoints, ``edge_valid`` to ``edge_ready``), hold -31.1 ps at FF
       (107 endpoints), -44.8 ps in shift (``rst_n`` to the reset synchronizer)
   * - clocks
     - port registers up to 90 ps from the mean arrival (285 of 1,089 over 45 ps)
   * - electrical
     - 145 pins over the 320 ps slew limit
   * - routing, lvs, grid
     - the register pins on the south channel's VSS strap: one spacing fault, one short, and 33
       VSS pins cut off
   * - structure
     - the edge record's reserved bits unread and not yet listed
   * - levels
     - the partition's run predates the edge-input change

Power and IR drop stopped: the workload fails on the final netlist at result beat 407, bit 75.
The equivalence fault explains both. The chain ending at ``u_drain_merge.result_data[75]`` was
reordered after the tree, and the reorder moved every load of the old last flop that reached a
port onto the new last flop, including the functional output buffer. The reorder now moves only
loads that reach the chain's own ``scan_out``; it has not been run through the flow yet. The deck
was started beside the other parts and had not finished when the session ended.

The project's own checks on route 4:

::

    clk insertion 587.0 ps (limit 595), skew 134.7 ps (limit 100) over 23893 registers
    flat setup SS: WNS -93.4 ps, TNS -3642.1 ps, 165 failing endpoints
    flat hold FF: WNS -17.6 ps, TNS -314.2 ps, 44 failing endpoints
    u_partition_nw boundary setup slack 17.3 ps
    SCAN FLUSH PASS top: 84 chains, 23972 flops, 1442 shifts at 10.0 ns
    SLVT share of voxelizer: 3131 of 40657 cells, 7.7% (limit 28%)

The scan flush passes because it shifts chains and does not see the functional output.

Route 5
-------

Route 5 is the top built again from synthesis at the commit that adds this record, with every fix
found after route 4 and the route-4 partition views (the partition's threshold-swap ECO below
changed its timing views after the top's placement; its LEF is unchanged, and the top's GDS was
merged again with the ECO's partition GDS). What changed against route 4:

- The scan reorder moves only the loads that reach the chain's own ``scan_out``.
- The edge input's late select (commit 20d914f), BUFx4f port buffers and the clock-leaf
  balancing after the tree.
- The register pins stay off the channel's M5 strap pairs: the pin placer is given the pairs,
  0.3 um clear either side, as exclusions (``-exclude bottom:124.140-125.052`` and two more).
- The row at the die's south edge is taken out. Its VSS rail lies on the die edge, and pdngen
  removed every M1 to M2 via on it in route 4 as in route 5's first floorplan:

  ::

      [WARNING PDN-0195] Removing 219 via(s) between M1 and M2 at (129.1140 um, 0.0010 um) for VSS

  That is the cause of route 4's 33 VSS pins cut off in the channel's bottom row, beside the
  pin on the strap. Without the row the warning is gone, and the final report's connectivity
  check reads ``All shapes on net VSS are connected``.
- The repair after global routing runs again, with buffer removal off in that step alone
  (``pre_grt.tcl``), since route 4's setup pass removed a buffer that its hold pass then
  looked for (DRT-9419).

Figures from the flow, on estimated or global-route parasitics with both corners loaded:

.. list-table::
   :header-rows: 1

   * - Step
     - Route 5
   * - leaf balancing after the tree
     - 6,717 spine registers at 506.7 to 578.2 ps, mean 519.4 ps, 89 delay buffers
   * - repair after the tree
     - setup -64.7 ps on 194 endpoints to +16.7 ps; 1,225 hold buffers for 1,297 endpoints
   * - global route
     - no overflow (17.18% of the capacity used)
   * - repair after global routing
     - 138 slew faults mended (35 cells resized, 7 buffers); setup +10.3 ps; 40 hold buffers
   * - detailed route, 8 threads
     - 52 minutes; 13,153, 1,812, 1,180, 54, 1, 1 and 0 violations by iteration
   * - synthesis to GDS
     - 87 minutes

Route 5 sign-off run
~~~~~~~~~~~~~~~~~~~~

The full run (``signoff run signoff/voxelizer.toml -j 14 --record``, 37 minutes, the deck on 182
of the die's 910 windows) gave SIGNOFF FAIL with 17 checks passed. DRC, LVS, the grid, routing
and levels are clean: their fails are only the route-4 pending rows with nothing left under
them. Coverage, mutants (six survivors named in the run's notes), bench, crossings, macros,
corners, SDC and constraints pass. What fails:

.. list-table::
   :header-rows: 1

   * - Check
     - Route 5
   * - equiv, rtl
     - ``u_edge_queue.u_ram/wd_in[114]`` differs: after the tree, the scan reorder moved the
       repair buffer ``wire6153``, which fed both ``scan_out`` and the SRAM input, from
       ``head_record[114]`` to ``skid_record[189]``; rtl also names the 16 ``fraction``
       registers of the pose interpolator, which the netlist holds under ``reciprocal``
   * - gatesim, power, ir
     - the final netlist fails the bench (the equivalence fault); the synthesized netlist fails
       only from all-ones start states, on the drain check in the partition's RTL
   * - slack
     - setup -0.7 ps at SS on 2 endpoints (``edge_data[240]``); hold in shift -12.5 ps on
       ``reg_rst_n`` and -1.4 ps on ``rst_n`` into their synchronizers' first stages
   * - electrical
     - 163 pins over the 320 ps slew limit at SS, the transform broadcast's inverters, each
       driving the four partitions' pins (worst 436 ps)
   * - clocks
     - port skew 52.9 ps on one of 1,089 port registers (limit 45.5 ps), clock slew 60.08 ps on
       2 pins at TT (limit 60 ps)

Against route 4, setup went from -59.2 ps to -0.7 ps, hold at FF from -31.1 ps to met in the
functional mode, port registers over the skew limit from 285 to 1, and the register pins' short,
spacing fault and cut VSS rail are gone.

Route 6
-------

Route 6 restarts from route 5's placement (commit 1f36c6f) with the fixes for route 5's misses:
the scan reorder moves a buffer with the chain's end only if all it drives leads to that chain's
``scan_out``, and stops if any flop's functional loads change; the flow times hold from
``rst_n`` and ``reg_rst_n`` as the shift constraints do; repair after global routing aims 35%
under the slew limit, and setup repair keeps 10 ps of margin. In the flow, the repair after
global routing mended 402 slew faults (299 cells resized, 158 buffers) and ended at +12.0 ps
setup and +4.5 ps hold with global-route parasitics. The detailed route took 58 minutes on 8
threads (13,488, 1,709, 1,230, 47 and 0 violations), and ``wd_in[114]`` is driven from
``head_record[114]`` again. Its sign-off run and the ECO that followed are below.

``runs/voxelizer_route.png`` is the picture of the final layout, route 6 after the top ECO.

Route 6 sign-off run
~~~~~~~~~~~~~~~~~~~~

The full run (``signoff run signoff/voxelizer.toml -j 14 --record``, 52 minutes, on the
route-4 partition with its hold ECO) gave SIGNOFF FAIL with 21 checks passed. Equivalence,
rtl, gate-level simulation, power, slew, setup and clock slew now pass: their fails were only
route 5's pending rows with nothing left under them. ``wd_in[114]`` matches the synthesized
netlist again. The 16 ``fraction`` registers that route 5's rtl check left unmatched are matched
on the same synthesized netlist (sha256 ``00511f6e...``): route 5's run had ABC at a conflict
limit of 100 (``rtl/abc.log``) beside the real ``wd_in[114]`` fault, route 6's at 3,000; a
trial synthesis with ``-nordff``, which keeps the RTL's interval register out of the table's
read port, passed rtl as well and was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 6
   * - setup, functional mode
     - +2.2 ps at SS (``edge_data[222]`` into the edge input), +141.6 at TT, +202.2 at FF
   * - hold, functional mode
     - +1.3 ps at FF (``head_record[53]`` into the edge queue's SRAM)
   * - hold, shift
     - -18.6 ps at SS, -19.2 at FF, ``rst_n`` into ``u_core_reset.first_stage``; -10.9 ps at FF,
       ``reg_rst_n`` into ``u_register_reset.first_stage``: the first stages sit on leaves 51 ps
       after the port's reference register
   * - port skew
     - 50.4 ps at SS on ``u_drain_merge.edge_count[27]`` (limit 45.5 ps), one of 1,089 port
       registers, on a leaf 50 ps after the mean arrival
   * - IR drop
     - VDD 5.44% (38.1 mV), VSS 4.74%, at the partitions' nodes; 20 to 26 mV under the west
       spine's cells and SRAMs; 211.5 mW in all, 170.5 of it the four partitions
   * - DRC, LVS, routing, grid
     - pass (DRC on 182 of 910 windows, 51 minutes)
   * - mutants, coverage
     - 93% (28 of 30), 80% of the control mutants; 100% of lines and branches

Flat timing and the flat clock check on route 6 (``make flat-timing clock-skew``, on this run's
final netlists and extraction and the partition's):

- flat setup at SS -29.7 ps on 95 endpoints, TNS -710.2 ps, the worst 20 all ``edge_data`` into
  ``head_record``. The partition boundaries have +72.7 to +138.6 ps. Flat, the SDC's reference
  for the ports is the register nearest the mean over every register of the die, partitions'
  included (544.8 ps at SS); in sign-off it is the mean over the top's own registers (513.0 ps),
  so the edge input's 410 ps budget is 32 ps shorter flat.
- flat hold at FF +1.3 ps, no failing endpoint; boundaries +10.0 to +16.9 ps.
- clock insertion 575.4 ps (limit 595), skew 79.0 ps over 23,893 registers (limit 100): both
  pass, against route 4's 134.7 ps.

Top ECO on route 6
------------------

Route 6's three layout misses are mended on its routed database by ``make -f flow/Makefile
eco-top`` (part of ``make signoff``), on the sign-off command's own extraction of route 6:

- ``flow/lib/eco_top.tcl``, one session at FF in the shift constraints, one ECO round
  (``flow/lib/eco_route.tcl``: fillers out, incremental global route, new cells legalized alone,
  the wires of the 13 changed nets destroyed, detailed route, fillers back):

  - reset ports: the flow read ``rst_n`` at -13.8 ps and ``reg_rst_n`` at -11.0 ps (sign-off
    -19.2 and -10.9); one HB4xp67 ahead of each first stage gives +26.7 and +28.5 ps before the
    new wires are extracted. The other nine endpoints within the 10 ps margin (+1.3 to +9.9 ps,
    the edge queue's SRAM inputs and two chain links) are listed and left.
  - port skew: ``u_drain_merge.edge_count[27]`` moves from ``clknet_leaf_163_clk_spine_regs``
    (408.5 ps at FF) to ``clknet_leaf_157_clk_spine_regs`` (362.1 ps), 8.9 um away. The earlier
    launch takes hold from the register's own paths: -47.6 ps at the next flop of its chain,
    -37.9 ps at ``core_rdata[27]`` D, -19.7 ps at ``edge_count[28]`` D. Four trials:

    1. The report showed those misses after the move; the trial was stopped before its route.
    2. Delay cells at each such endpoint: OpenSTA crashed (signal 11 in ``Path::vertex``) on
       paths found before the first new cell. The endpoints are now taken first.
    3. Completed, and signed off (below): shift hold, port skew and clock checks pass, but the
       two cells at ``core_rdata[27]`` D slowed every path into it, and setup from the core
       reset's synchronizer missed by 69.5 ps at SS.
    4. The cells go ahead of the register's own load pin on the worst branch to each endpoint,
       chosen again before each cell: two at the chain link's SI, two at ``_44187_/B2`` for
       ``core_rdata[27]``, one each at ``_38302_/A`` and ``_38294_/A`` for ``edge_count[28]``,
       whose second branch held the miss after the first cell.

  - 10 delay cells in all on the fourth trial (two at the reset ports, eight for the move).

- ``flow/lib/eco_grid.tcl``: M8 and M9 carry only supply straps, so straps can be added to the
  routed top without touching a signal. Each rail gets four more M9 straps between each pair of
  the old (a pitch of 8 um in place of 40) and one more M8 strap (10 um in place of 20), copies
  of the existing 1.6 um straps (the deck's M8.W.5 and M9.W.5 allow 2 um at most), with the
  existing V7 and V8 via masters at every new crossing: 82 straps and 2,686 vias. The feed
  points stay where they were. Tried on route 6 alone with ``signoff run --only ir`` (13
  minutes): VDD 5.44% to 4.61%, VSS 4.74% to 3.94%; the west spine's cells 23.2 to 20.3 mV. The
  worst nodes stay the partitions' own.

The IR check's worst nodes are where the check feeds each partition: it gives a hardened
block's current to its supply pins, and each of the partition's 23 M6 pins (straps of 121 um)
takes its share at its midpoint, so all 61 mA of a partition enter the top's grid along one
column at x = 61.56 um of the partition, between two M7 straps 10.8 um apart. The partition's
own cells draw that current all along the straps. Beside those nodes, the spine's cells read
up to 20.3 mV (2.9%) with the ECO: the grid under the spine's SRAMs and the single 1.6 um feed
points carry most of that, and neither changes in a metal-only ECO above M7.

ECO sign-off runs
~~~~~~~~~~~~~~~~~

Both ran in full (``signoff run signoff/voxelizer.toml -j 14`` and ``-j 15``, ``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - third trial
     - fourth trial (final)
   * - setup, functional mode, SS
     - -69.5 ps, ``u_core_reset.second_stage`` into ``core_rdata[27]`` D through the two new cells
     - +1.9 ps (``edge_data[222]`` into ``head_record[222]``)
   * - hold, functional and shift, FF
     - +1.0 ps, shift met
     - +1.0 ps (``head_record[53]`` into the edge queue's SRAM), shift met
   * - port skew, clock slew
     - pass
     - pass
   * - IR drop
     - VDD 4.61% (32.3 mV), VSS 3.94%
     - the same; the worst non-partition node is the sine table's SRAM (22.8 mV), the worst
       cell 20.3 mV
   * - DRC, LVS, routing, grid
     - pass, with the new M8 and M9 straps (DRC 43 minutes)
     - pass (DRC 37 minutes)

Both runs read route 5's pending rows at their start; the rows were rewritten during the fourth
trial's run, so its verdict counts, in equiv, electrical, slack, clocks, gatesim, power and rtl,
one item each of the form 'nothing fails under the pending row', beside the open IR drop. Every
other item of those checks passes. Run again on the same files with the rewritten list
(``signoff run signoff/voxelizer.toml --only equiv,electrical,slack,clocks,gatesim,power,rtl,ir``,
16 minutes), equiv, rtl, electrical, slack, clocks, gatesim and power pass, and IR drop is open
(SIGNOFF PARTIAL, as any ``--only`` run).

The project's own checks on the final top: flat setup at SS -28.0 ps on 81 endpoints (TNS -577.3
ps, the worst 20 the edge input's ports; boundaries +74.3 to +139.3 ps), flat hold at FF +1.0 ps
(boundaries +8.5 to +15.9 ps), clock insertion 576.5 ps and skew 77.5 ps over 23,893 registers
(both pass), scan flush of 84 chains and 23,972 flops (pass), SLVT share 5.0%. The scan
reorder's guard passes a sound reorder of a rotated chain and stops a faulty one on the top's
database after the tree (``make scan-reorder scan-reorder-fault``).

Route 7: the grid at the floorplan
----------------------------------

Route 7 is the first top built with the grid of ``runs/top_grid.rst`` from the floorplan on,
with three other changes: the spine's clock leaves balanced to the die-wide mean (each partition
counted at its clock pin's arrival plus 262 ps), SLVT flops and latches barred, and M7 blocked
for signals over the partitions before global routing. It started from route 6's synthesis
(commit 6de2584; build variant ``route7``, 8 threads).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Floorplan and placement
     - 17 min
     - routability overflow 161.5 (route 6: 148.6), as before
   * - Clock tree and its repair
     - 8 min
     - leaves balanced to 558.1 ps against the partitions' 560.7 to 564.9 ps (estimated), 484
       delay buffers; setup repaired from -49.5 to +19.9 ps, 1,289 hold buffers
   * - Global route and repair
     - 14 min
     - no overflow on any layer, 447,136 um
   * - Detailed route, fill, report, GDS
     - 80 min
     - 13,412 violations after the first pass, 0 after the sixth

The full sign-off run on route 7 (``build/signoff/voxelizer.route7``, -j 12) passes every check
but one:

::

    FAIL  slack        33 of 36 items passed, 293 s
            fail hold/shift/SS: -0.023559 ns (at least 0), rst_n to u_core_reset.first_stage$_DFF_P_/D; 2 of 15687 endpoints miss, by 0.04252 ns in all
    PASS  clocks       16 of 16 items passed, 1579 s
    PASS  ir           2 of 2 items passed, 3973 s

.. list-table::
   :header-rows: 1

   * - Item
     - Route 6 after its ECO
     - Route 7
   * - IR drop, VDD and VSS
     - 4.61% and 3.94%
     - 1.14% and 1.19% (estimate on its placement: 1.13%)
   * - Setup at SS, functional
     - +1.9 ps
     - +3.8 ps (``edge_data[87]`` into ``head_record[87]``)
   * - Hold, functional
     - +1.0 ps at FF
     - +6.2 ps at FF, +2.9 ps at SS
   * - Hold in shift, reset ports
     - met after the ECO (-19.2 ps before)
     - -23.6 ps at SS, -21.5 ps at FF (``rst_n``, and ``reg_rst_n``)
   * - Port skew, clock slew, electrical, equivalence, rtl, gate-level simulation, DRC, LVS,
       routing, coverage, mutants
     - pass
     - pass
   * - Flat clock insertion and skew
     - 576.5 ps, 77.5 ps
     - 571.3 ps, 62.4 ps
   * - Port registers within 15 ps of the published insertion
     - 872 of 1,062 outside (down to -44.8 ps)
     - 184 outside at SS (-19.5 to +11.4 ps), 209 at FF
   * - Cells, SLVT share
     - 41,088, 5.0%
     - 41,526, 5.1%

The reset ports' shift hold is the miss that route 6's ECO mended, and route 7 makes it again,
since the flow's hold repair does not see the shift constraints. DRC (99 minutes, with the top's
signoff and CI sharing the machine), LVS, routing and power (214.4 mW) pass as well. The scripted
top ECO (``flow/lib/eco_top.tcl``, 6 threads, 76 minutes, most of it in the detailed router) ran on
route 7 with sign-off's extraction:

::

    eco: rst_n to u_core_reset.first_stage$_DFF_P_/D, hold -24.2 ps: mended
    eco: reg_rst_n to u_register_reset.first_stage$_DFF_P_/D, hold -17.3 ps: mended
    eco: 2 delay cells added
    eco: detailed route left 0 faults

An ``--only parasitics,slack,electrical,clocks,equiv,routing`` run on the ECO'd database
(``build/signoff/voxelizer.route7eco``) reads shift hold +2.6 ps at SS and +6.2 ps at FF, setup
+4.1 ps, and passes equivalence, electrical and routing. Its slack check fails only on the pending
row written for route 7's miss, which is now removed. The ECO'd database has had no DRC, LVS, IR or
gate-level run yet.

Flat timing on route 7 (``make flat-timing``, ports timed from the published insertion of
524.6 ps, each partition copy with its SPEF under the straps) passes setup at SS at +26.1 ps, where
route 6 missed by 28.0 ps; the partition boundaries have +87.2 to +169.0 ps. Flat hold at FF
(ports from 352.7 ps) passes at +6.2 ps, boundaries +20.5 to +27.6 ps.

The port registers' window is missed because the leaves were balanced on the flow's estimated
clock wires, which put the spine's registers later than extraction does (route 6: 519.4 ps
estimated against about 499 ps extracted). The drain merge's result registers sit 18 to 20 ps
early at SS, and some edge input registers 23 ps late at FF. A balance after extraction, as an
ECO on the port registers' leaves, is the next step.

Route 7 after its ECO: full sign-off run
----------------------------------------

The full run on the ECO'd route 7 (``signoff run signoff/voxelizer.toml --record -j 8``, into
``build/signoff/voxelizer``, 64 minutes with the partition's ECO run and the top's kit-update ECO
sharing the machine) gives the verdict:

::

    PASS  slack        36 of 36 items passed, 168 s
    PASS  lvs          7 of 7 items passed, 828 s
    PASS  gatesim      12 of 12 items passed, 1647 s
    PASS  ir           2 of 2 items passed, 2073 s
    PASS  drc          3 of 3 items passed, 3830 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS voxelizer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Route 7 before its ECO
     - Route 7 after its ECO
   * - Setup at SS, functional
     - +3.8 ps
     - +4.1 ps (``edge_data[87]`` into ``head_record[87]``)
   * - Hold, functional
     - +6.2 ps at FF, +2.9 ps at SS
     - +6.2 ps at FF, +2.6 ps at SS
   * - Hold in shift
     - -23.6 ps at SS, -21.5 ps at FF (``rst_n``)
     - +2.6 ps at SS, +6.2 ps at FF; the reset ports no longer the worst
   * - IR drop, VDD and VSS
     - 1.14% and 1.19%
     - 1.14% and 1.19% (8.3 mV at ``u_partition_ne``)
   * - Power at TT, sustained workload
     - 214.4 mW
     - 214.4 mW
   * - DRC, LVS, routing, grid, equivalence, gate-level simulation, mutants, coverage
     - pass
     - pass
   * - Cells, wire
     - 41,526
     - 41,528, 373,269 um

The ``record`` check writes the top's rows of ``runs/signoff.csv`` on this run, so it reads N/A
here and compares from the next run on. The DRC deck ran on 36 of the die's 169 windows, as the
sign-off command draws them.
