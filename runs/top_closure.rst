Stock top closure on the mended RTL
===================================

The stock top laid out from the mended RTL at commit 841cf28 failed sign-off (record of the
rejected-write mend). This round builds the top again from the RTL of commit fb9df49, with two
changes to the flow that the failures called for, on a build folder that keeps the partition
levels of that record (both signed off, their GDS equal to release 1.0's). The steps are those of
``make signoff`` from ``finish-top`` on, run by hand one after another at the pass's thread
counts (8 for the flow steps, 7 for the stock top's sign-off run beside the kit-update ECO).

Causes read on the failed layout
--------------------------------

- Clock slew and port skew. One branch of the spine's register tree,
  ``clknet_4_2__leaf_clk_spine_regs`` from ``clkbuf_4_2__f_clk_spine_regs`` at (80.1, 133.1) um,
  drove 16 leaf buffers over about 300 um of wire (205 um on M5, 66 um on M6). Three of them,
  leaves 163, 164 and 165, stood in the channel between the south partitions, 81 to 157 um
  away. Sign-off read 332 to 353 ps of slew at their inputs (limit 320 ps). Their registers,
  ``queue_count`` of the edge input, ``edge_count[27..29]`` of the drain merge and
  ``core_rdata[25, 27]`` of the register core, were the latest of the die (625.5 ps at SS, 66 ps
  after the published insertion) and the port-skew misses. The tree builder joins every leaf
  buffer of one sub-region of its H-tree to that sub-region's branch point, and buffers by
  distance only between branch points.
- Flat setup. The four misses, the worst -76.7 ps, ran from ``copy_address[0]`` through a hold
  buffer and two BUFx2 into the partitions' ``cfg_address`` pins, where the edge was 235 ps, and
  on inside through the partition's own input hold buffer (195 to 220 ps at that edge). The
  partition's views give their input constraints as scalars taken with an ideal edge and no
  transition limit, so the top's flow neither saw nor repaired it. On sign-off's extraction of
  that layout, at SS, 1,089 of the 1,600 partition inputs read more than 175 ps, up to 462 ps.

Changes
-------

- Commits 8154bbb and d8650c8: ``flow/lib/clock_reach.tcl`` after the tree. Every leaf buffer more
  than 80 um from its branch buffer hangs on a BUFx24 of its own group (the far leaves within
  50 um of the farthest one left), at the group's centre or, for a lone leaf, halfway along the
  wire. The first draft put one buffer at the centre of all far loads of a branch, 151 um from
  one of them: on the placement of that build, measured with estimated M5 clock wires at SS,
  that leaf's registers came out latest. With the groups, the registers of the spine spanned
  548.8 to 594.4 ps after the balance, against 550.3 to 626.7 ps without the rule (same
  placement, ``gated_balance`` in the tree step's log).
- Commit 45bb478: the top's flow reads copies of the partition's slow and fast views with a
  200 ps transition limit at every input but the clock (``flow/lib/view_limits.py``), after
  synthesis. Sign-off and the kit-update ECO read the views themselves.

The build of commit 45bb478
---------------------------

Synthesis was kept (it reads the plain views); floorplan, placement and every later stage ran
again.

- Placement: repair found 109 slew faults and inserted 179 buffers in 108 nets.
- Tree: the rule hung four leaves at the west end (x = 4 um) and two pairs in the channel
  between the south partitions on three new buffers. After the balance the spine's registers
  spanned 547.1 to 589.6 ps, mean 560.0 ps, with 477 delay buffers (estimated wires at SS).
  The latest leaves are those behind the new buffers, up to 29.6 ps after the mean.
- Global route: no overflow (18% of the resources). Repair found 142 slew faults (163 buffers),
  ended setup at +5.2 ps against the 10 ps margin and hold at -4.3 ps
  (``u_front_end.u_edge_input.skid_record[200]``).
- Detailed route: 0 faults after three rounds (910, 44, 0). Finish and final report: no fault.
- Top ECO (``eco-top``): no reset port path within the 10 ps margin, so no delay cell. In shift
  mode at FF on sign-off's extraction, 202 endpoints lay within the margin and were left, as the
  ECO mends only the reset ports: the worst, -33.5 ps, from ``edge_data[200]`` into the edge
  input's ``skid_record[200]``; 144 from ``edge_data``, 33 from ``edge_valid``, 14 from
  ``scan_in``.
- Window round (``window-top``), port registers against the published insertion:

  ::

      clock_window SS: figure 520.2 ps, 1063 port registers on 49 leaves, -26.5 to 48.2 ps, 539 outside 15 ps
      clock_window FF: figure 348.6 ps, 1063 port registers on 49 leaves, -9.1 to 54.4 ps, 386 outside 15 ps
      ... flavour rounds, 55 swaps in all, until no step was left to take
      clock_window SS: figure 520.3 ps, 1063 port registers on 49 leaves, -17.5 to 41.9 ps, 259 outside 15 ps
      clock_window FF: figure 348.7 ps, 1063 port registers on 49 leaves, -5.2 to 52.8 ps, 264 outside 15 ps

  The late leaves are the edge input's at the west end of the spine (leaves 5 to 7, 10, 15 to
  22, 30 and 31). Most carry one or two delay buffers from the balance, which counted them
  early on the estimated M5 wires.
- Sign-off of that layout (``voxelizer`` at commit 6511494's configuration, on the build of
  45bb478 after the window round): electrical passes (worst slew 248 ps at SS, against 332 to
  353 ps on the clock inputs and 396 ps at a hold buffer before), clocks pass (port skew within
  45.45 ps at every corner), setup passes at every corner (worst +22.9 ps at SS). Two checks
  fail: hold at FF, -19.5 ps in both modes from ``edge_data[200]`` into ``skid_record[200]``,
  13 endpoints, all from ``edge_data`` into the edge input's late leaves; and crossings, where
  ``register_rst_held_n``, the ``reg_clk`` flop that the ``clk`` copy of ``reg_rst_n`` starts from
  since fb9df49, had no entry. The other 27 checks pass, DRC, LVS, equivalence, gate-level
  simulation, power, IR and mutants among them.

Mends after that sign-off run
-----------------------------

- Hold at the edge input: delay cells at the failing D pins would cost setup that is not there.
  The same ``head_record`` endpoints read hold -5.7 to -13.2 ps at FF and setup +36 to +55 ps at
  SS, from ``edge_valid``, since their leaves are late at FF by more than at SS. The clock is the
  cause, so the stock pass now runs the clock round that the kit-update ECO runs
  (``round-top``, commit 1320015): delay buffers taken out ahead of leaves late at FF, or moved
  to the middle of their input wire, a repair round on the stock kit with 5 ps of setup and
  10 ps of hold margin, the flavour rounds and the setup mend.
- Crossings: the reset entry names ``register_rst_held_n``.

The clock round (``round-top``)
-------------------------------

On sign-off's extraction of the windowed top, the measurement removes one delay buffer (leaf 5)
and keeps the others, whose removal would take their leaves more than 15 ps early at SS, and
moves ten to the middle of their input wires (leaves 6, 7, 10, 18 to 22, 30 and 31, each at the
end of 20.5 to 38.4 ps of wire at FF). The repair round on the stock kit, with both corners
loaded, read setup -8.6 ps at SS and hold +4.9 ps at FF before its edits, and setup +1.5 ps and
hold +10.3 ps after them (95 buffers for slew and setup, 6 for hold), and its route left no
fault. The flavour rounds then ended at:

::

    clock_window SS: figure 517.8 ps, 1063 port registers on 49 leaves, -17.5 to 25.9 ps, 202 outside 15 ps
    clock_window FF: figure 346.7 ps, 1063 port registers on 49 leaves, -5.0 to 40.5 ps, 263 outside 15 ps

The latest port registers at FF came 12 ps earlier (from +52.8 ps), and the window stays missed
at both corners.

The hold mend from the data input ports (``porthold-top``)
----------------------------------------------------------

On the clock round's output, sign-off's run of its extraction and timing alone (``--only
parasitics,slack``) read hold at FF -14.1 ps from ``edge_data[121]`` into ``skid_record[121]``, 2
of 15,692 endpoints missing, and setup met at every corner. The setup mend of the round had left
``head_record[56]`` at -2.1 ps at SS in its own session, which sign-off, with its reference
register, does not see as a miss.

The mend's session, at FF alone in sign-off's FF constraints, read -6.1 ps at that endpoint where
sign-off read -14.1 ps, so the two still differ by 8 ps; the 10 ps margin covers it, and sign-off
judges the result. It put six HB1xp67 cells ahead of the last cell input on each port's branch:
two for ``skid_record[121]`` (to +15.5 ps in its reading), one each for ``skid_record[160]``,
``skid_record[228]``, ``skid_record[102]`` (from ``edge_valid``) and ``reserved_seen`` (from
``edge_data[249]``). The route of the 11 changed nets left no fault.

Sign-off of the stock top
-------------------------

``voxelizer`` on the build of 93a6746, with ``--record``: SIGNOFF PASS, 29 checks (frozen, antenna,
rebuilt and faults do not apply; record was written). Setup +23.8 ps at SS (``edge_valid`` into
``head_record[56]``), hold +2.9 ps at FF and +19.4 ps at SS, port skew 26.0, 30.8 and 33.2 ps at
SS, TT and FF against 45.45 ps, worst signal slew 207 ps at SS, worst clock slew 45.7 ps at TT,
crossings 6 of 6, IR drop 1.19%, 214.7 mW on the workload, DRC 0, LVS, equivalence, gate-level
simulation and mutants (96.7% and 85%) pass. The bench's runs took 79 s.

Own checks of the stock top (``make own-checks`` at 93a6746):

- Flat timing, ports from the published figure: setup +20.8 ps at SS and hold +3.8 ps at FF,
  no failing endpoint. The miss into ``cfg_address`` (-76.7 ps on the layout of 841cf28) is gone.
- Clock: published insertion 517.8 ps at SS; insertion 612.8 ps against the own check's 580 ps
  and the specification's 595 ps, the latest registers ``edge_count[10..12]`` and
  ``core_rdata[8, 12]`` in the channel between the south partitions, which hang on the branch
  buffers that the reach rule added there; skew 94.9 ps against 100 ps passes.
- Window: 202 port registers outside 15 ps at SS and 263 at FF.
- Four-state reset simulation, scan flush (84 chains and 23,975 flops at the top, 16 chains in
  the partition), SLVT share, utilization and the bumps' feed points pass.

The kit-update ECO and its hold mend
------------------------------------

``eco-kit-top`` on that stock top: the flat measurement on the new RC (figure 527.5 ps at SS and
353.3 ps at FF, 170 and 321 port registers outside) chose two delay-buffer removals and four moves.
No stock instance was banned. Its repair round, with both corners loaded, went from setup -9.8 ps
at SS and hold -2.0 ps at FF after the clock edits to -3.0 ps and +15.0 ps, and its route left no
fault. Its window round then took 2 flavour swaps (207 outside at SS and 215 at FF), and its setup
mend found ``head_record[56]`` at -8.4 ps at SS in its own session with no swap to take.

``porthold-kit-top``: sign-off's extraction and timing of the ECO's output passed all 36 slack
items, and the mend's session found no path from a data input port within 10 ps of hold, so it
added no cell.

The record of figures (``runs/signoff.csv``) was renewed in runs of their own, since a release run
may not write it: ``--only parasitics,slack,exceptions,size --record`` (346 excepted endpoints
against 340 before the mend, setup +17.2 ps, hold +2.3 ps) and ``--only placement --record`` (cell
area 6,202.75 um2, 2.2% over the 6,067.34 of release 1.1's record, which the release run would
have failed).

The release run and the release level's own checks
----------------------------------------------------

``voxelizer_eco`` with ``--release`` (commit 71d4cfe's configuration and record, the build of
93a6746): SIGNOFF PASS, 31 checks (antenna, rebuilt and faults do not apply). Setup +17.2 ps at
SS, hold +2.3 ps at FF, port skew 27.3, 32.0 and 34.2 ps at SS, TT and FF, worst signal slew
221 ps, worst clock slew 47.2 ps, IR drop 1.19%, 215.0 mW, DRC 0, mutants 96.7% and 85%; the run
took 29 minutes at 8 threads.

``make own-checks-eco``: scan flush (84 and 16 chains), flat timing from the published figure
(525.5 ps at SS, 351.9 ps at FF; setup +21.9 ps, hold +10.1 ps), SLVT share, utilization, feed
points, banned cells (none at either level) and the ECO's difference (233 instances added, 25
resized, 2 removed at the top, outline, pins and macros unchanged) pass. Insertion 626.0 ps
against 595 ps fails, skew 99.2 ps passes, and 207 port registers at SS and 215 at FF lie outside
the 15 ps window. The hand-off views of both top levels pass their check.

What is left
------------

Both failures of the own checks come from the spine's tree. Its balance runs on estimated M5
wires, gives the far west leaves delay buffers that extraction reads late, at FF most of all,
and the branch buffers that the reach rule put in the channel between the south partitions
bring their registers 95 ps after the published figure at SS. The next round balances on
extracted wires or builds a tree whose far leaves need no delay buffers, and runs the pass again
from the clock tree.
