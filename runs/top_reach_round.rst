Clock round with the reach buffers moved
========================================

The stock top of the build of 93a6746 (record of the stock top's closure on the mended RTL) passed
sign-off at both top levels, but its own checks read the clock insertion over the specification's
595 ps cap and the port registers outside the architecture's 15 ps window. This round reads the
cause of the insertion on that layout, changes the clock round, and takes the pass again from the
clock round on, on the same build folder: ``make signoff`` at commit 6affed8, whose steps before
the clock round found their outputs in place and left them.

Cause read on the layout
------------------------

A flat session on sign-off's extraction (the partition's SPEFs under the top's straps, without
derate), tracing the clock to the latest registers and to the port registers outside the window:

- The die's latest registers, ``edge_count`` of the drain merge and ``core_rdata`` of the register
  core (612.8 ps at SS with the derate), hang on leaves 162 and 163 in the channel between the
  south partitions. Their reach buffer ``clkreach_1_buffer`` stood at the centre of the two
  leaves, (126.9, 20.0) um, 139 um (Manhattan) from its driver ``clkbuf_4_2__f_clk_spine_regs`` at
  (93.2, 125.3) um. At SS the wire into it took 55.4 ps and left 177.5 ps of slew at its input,
  on which its own delay was 52.3 ps: 107.7 ps from its driver's output to its output. No other
  leaf's registers were over 577.1 ps.
- The edge input's leaves 17 and 23 to 25 hang on ``clkreach_0_buffer`` at (4.5, 185.2) um, 99 um
  from ``clkbuf_4_0__f_clk_spine_regs``: 26.4 ps of wire and 90.1 ps of slew into it, 43.9 ps
  through it. Their registers lay +19.2 to +25.9 ps from the published insertion at SS and +33.8
  to +40.5 ps at FF. Leaves 15 and 16 of the same branch, driven from it directly over 75 um,
  lay -17.6 to -7.0 ps at SS and +10.9 to +16.5 ps at FF.
- ``clkreach_2_buffer`` stood 98 um from its driver too, with 91.6 ps of slew at its input.

The tree's reach rule put each reach buffer at the centre of its far leaves, so the long wire from
the branch buffer was still whole ahead of it.

Change
------

Commit 6affed8: the clock round (``round-top``) moves each reach buffer more than 80 um from its
driver towards the midpoint of that wire, as it moves delay buffers, and legalizes it
(``KIT_REACH_MOVE`` in ``flow/lib/eco_kit.tcl``, ``CLOCK_ROUND_REACH`` in ``flow/flow.mk``). A
database that is already the port hold mend's output takes a changed round on top of it, and the
port hold mend then runs again.

The round
---------

Its measurement on sign-off's extraction of the signed-off stock top read the window as the last
round had left it (202 port registers outside at SS, 263 at FF), and chose two delay-buffer
removals (leaves 19 and 20) and four moves (the delay buffers of leaves 21, 22, 30 and 31). The
reach rule moved all three reach buffers; the legalizer placed them at:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Distance from its driver before
     - Placed at
   * - ``clkreach_0_buffer``
     - 98.8 um
     - (8.26, 157.95) um, 18 um west of the midpoint, which lay among the spine's cells
   * - ``clkreach_1_buffer``
     - 139.0 um
     - (125.28, 72.63) um, in the channel, 15 um east of the midpoint inside the SW partition
   * - ``clkreach_2_buffer``
     - 98.3 um
     - (127.60, 76.41) um

The repair round on the stock kit read setup -2.2 ps at SS and hold +3.8 ps at FF on the
extraction, -2.8 ps and -2.0 ps after the clock edits, and +1.9 ps and +10.6 ps after its repair
(one buffer for slew, six for hold, two threshold swaps); the route of the changed nets left no
fault. The flavour rounds, measured flat on the round's own extraction:

::

    clock_window SS: figure 517.6 ps, 1063 port registers on 49 leaves, -28.4 to 20.3 ps, 219 outside 15 ps
    clock_window FF: figure 346.5 ps, 1063 port registers on 49 leaves, -4.7 to 34.7 ps, 196 outside 15 ps
    ... two rounds, 6 swaps (leaves 15, 16, 18 and 21 and two delay buffers)
    clock_window SS: figure 517.7 ps, 1063 port registers on 49 leaves, -15.8 to 20.2 ps, 80 outside 15 ps
    clock_window FF: figure 346.5 ps, 1063 port registers on 49 leaves, -4.7 to 34.1 ps, 196 outside 15 ps

The setup mend found one endpoint under 3 ps (``head_record[56]``, +2.2 ps in its session) and
no swap to take.

On that extraction the own clock check's script (``scripts/clock_skew.tcl``, SS) read the latest
registers at 578.2 ps (``edge_count[12]``, from 612.8 ps) and the earliest at 513.6 ps (the edge
input's ``skid_record`` on leaf 16).

The edge input's far leaves
---------------------------

Moving ``clkreach_0_buffer`` took its leaves only 6 to 8 ps earlier, since the legalizer left it
68 um from its driver. An experiment on a copy of the round's output took that reach buffer out,
its four leaves back on their branch buffer beside leaves 15 and 16 (a clock round by hand with
``KIT_REACH_REMOVE``, outside the flow and not committed). Its repair round then read setup at SS
of -47.7 ps at 126 endpoints, all the edge input's ``head_record`` registers, which capture the
paths from ``edge_valid`` (in the flow's own session, which times the ports from another reference
register than sign-off does); its repair took that to -36.1 ps and stopped with RSZ-0074 (no tree
from the global routes for one net). So those leaves are not brought to the figure by an edit of the routed tree alone: the
edge input's setup from its ports then needs its own repair.

How the pass ran
----------------

``make signoff`` first started from a clone at another path. The views' done file keeps the flow's
command line, which names the checkout's path, so the partition's views were written again and the
top's synthesis, floorplan and placement began again; the pass was stopped three minutes in, before
the top's global placement wrote its database. The views came out the same (the top's copies with
the transition limit, written from them, were unchanged), the dates of the files written were set
back before the top's placement, and the pass ran again from a clone at the build's own path, where
every step before the clock round found its output in place. The stopped start had also cut the
top's placement log, from which the scan flush reads the chains that placement stitched; that log
was written again from the pass's own captured output of the same stage (the ``finish-top`` step
log of the build, whose placement database digest, 87d6e0c8a0fc66f46ced, is that of the database in
place).

Threads: 8 for the flow steps and the kit-update ECO, 7 for the stock top's sign-off run beside it,
8 for the release run.

The port hold mend (``porthold-top``)
-------------------------------------

Sign-off's extraction and timing of the round's output (``--only parasitics,slack``): setup
+29.1 ps, hold +1.3 ps. The mend's session found one path from a data input port within 10 ps,
``edge_data[198]`` into ``skid_record[198]`` at +9.3 ps, and put one HB1xp67 cell on its branch
(+13.8 ps in its reading). The route left no fault.

Sign-off of the stock top
-------------------------

``voxelizer`` on the build of 6affed8 (the pass's ``top-signoff`` step): SIGNOFF PASS, 30 checks
(frozen, antenna, rebuilt and faults do not apply; the record check passed its 19 items). Setup
+29.1 ps at SS, hold +2.4 ps at FF, port skew 26.8, 26.7 and 27.1 ps at SS, TT and FF against
45.45 ps, worst signal slew 207 ps at SS, worst clock slew 45.7 ps at TT, IR drop 1.19%, 214.7 mW
on the workload, DRC 0 on 258 rules, crossings, LVS, equivalence, gate-level simulation and
mutants (96.7% and 85%) pass. The run took 56 minutes beside the kit-update ECO. A run of its own
with ``--only parasitics,slack,exceptions,size,placement --record`` then wrote the stock top's
slacks and cell area (6,178.25 um2) to the record.

Own checks of the stock top (the pass's ``own-checks`` step, and ``make scan-flush-top
SCAN_STAGE=6_final`` after the placement log was written again):

- Flat timing with the ports from the published figure: setup +20.8 ps at SS, hold +7.2 ps at FF.
- Clock at SS: published insertion 517.7 ps; insertion 578.2 ps against the own check's 580 ps
  (612.8 ps before), skew 60.2 ps against 100 ps (94.9 ps before). Both pass.
- Window: 80 port registers outside 15 ps at SS (-15.8 to +20.2 ps) and 196 at FF (-4.7 to
  +34.1 ps). Fails.
- Four-state reset simulation, scan flush (84 chains and 23,975 flops at the top, 16 chains in the
  partition), SLVT share, utilization and the bumps' feed points pass; each fault target failed
  as it must.

The kit-update ECO and its hold mend
------------------------------------

``eco-kit-top`` on that stock top: the flat measurement on the new RC read the figure at 527.3 ps
at SS and 353.2 ps at FF, 118 and 207 port registers outside, and chose one delay-buffer removal
(leaf 31). 123 cells are banned by the updated kit and no stock instance used one. The repair
round went from setup -5.4 ps at SS and hold -5.0 ps at FF after the clock edit to -1.9 ps and
+15.0 ps (204 hold buffers, 22 cells resized), and the route left no fault. The window rounds took
4 swaps and ended at 195 port registers outside at SS (-20.2 to +21.1 ps) and 191 at FF (-4.2 to
+36.2 ps); the setup mend found ``head_record[56]`` under 3 ps with no swap to take.

``porthold-kit-top``: sign-off's extraction and timing of the ECO's output read setup +14.2 ps and
hold +2.0 ps; the mend put one HB1xp67 cell on the branch of ``edge_data[229]`` into
``skid_record[229]`` (+9.9 ps in its reading), and the route left no fault.

The release run and the release level's own checks
----------------------------------------------------

``voxelizer_eco`` with ``--release`` (the pass's ``top-eco-signoff`` step, commit 6affed8's
configuration and the record of commit 2071622, the build of 6affed8): SIGNOFF PASS, 31 checks
(antenna, rebuilt and faults do not apply; the record check passed its 19 items). Setup +14.2 ps
at SS, hold +3.2 ps at FF, port skew 27.9, 28.3 and 28.7 ps at SS, TT and FF, worst signal slew
216 ps, worst clock slew 47.2 ps at TT, IR drop 1.19%, 215.0 mW, DRC 0 on 258 rules, mutants
96.7% and 85%, cell area 6,203.1 um2; the run took 46 minutes at 8 threads. A run of its own with
``--only parasitics,slack,exceptions,size,placement --record`` then wrote the level's slacks and
cell area to the record.

The pass's ``own-checks-eco`` step: scan flush (84 and 16 chains), flat timing from the published
figure (525.4 ps at SS, 351.8 ps at FF; setup +14.1 ps, hold +10.1 ps), SLVT share, utilization,
feed points, banned cells (none at either level) and the ECO's difference (232 instances added,
26 resized and 1 removed at the top; outline, pins and macros unchanged) pass. Insertion 589.3 ps
against 595 ps (626.0 ps before) and skew 62.3 ps pass. The window fails: 195 port registers
outside at SS (-20.2 to +21.1 ps) and 191 at FF (-4.2 to +36.2 ps). The hand-off views of both
top levels pass their check (the pass's ``handoff`` and ``handoff-eco`` steps).

What is left
------------

The insertion is inside the specification's cap at both top levels. The window is not: the late
port registers at FF sit on the edge input's leaves 17 and 23 to 25, one reach stage below the
branch that drives leaves 15 and 16 directly, and the kit-update ECO's window rounds took leaves
early at SS while mending FF. Bringing those leaves to the figure takes a tree whose far west
leaves all hang at one depth without a long unbuffered wire, and the edge input's setup from its
ports mended with it, which is a change to the tree step (``flow/voxelizer/clock.tcl``,
``flow/lib/clock_reach.tcl``) and a pass from the clock tree on.
