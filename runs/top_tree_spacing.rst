Top clock tree spaced for the port registers' window
====================================================

The build of 6affed8 signed off at both top levels, with the clock insertion inside the cap, but
its own checks left port registers outside the architecture's 15 ps window at both corners (80 at
SS and 196 at FF at the stock top, 195 and 191 at the release level). This record reads why no
round after the route could bring them in, compares trees built from the same placement, and
takes the pass again from the clock tree on with the chosen one: ``make signoff`` at commit
ecff846, on the same build folder.

Cause read on the layout
------------------------

A session at each corner alone on sign-off's extraction of the stock top of that build, with the
port registers' offsets grouped by leaf, as the window rounds read them. The session forms the
published figure as the flat check does, counting each partition copy's 4,294 registers at its
clock pin's arrival plus a mean latency; 242.7 ps at SS and 158.1 ps at FF reproduce the flat
figure (517.65 ps against 517.67 ps, 346.45 ps against 346.5 ps) and the flat check's count (81
port registers outside at SS against 80, 196 at FF).

- Every port register's leaf lay later on the figure at FF than at SS: by up to 14.3 ps on the
  result output's leaves at the east edge, and by up to 22.3 ps on the edge input's leaves at the
  west edge, where 11 of its 20 leaves (369 of its 504 port registers) lay 16.8 ps or more later. A wire's delay is the same at both corners while a cell's is about two thirds at FF;
  the partitions' registers, which make 72% of the figure, sit behind short wires and many cells,
  and the west leaves behind the longest wires of the tree.
- A leaf fits the window at both corners only if its spread plus that difference is under 30 ps.
  Leaf 22 (40 port registers) spread 9.6 ps with a difference of 22.3 ps.
- The leaves behind ``clkreach_0_buffer`` (17 and 23 to 25, 160 port registers) lay +8.7 to
  +17.4 ps at SS and +25.5 to +34.1 ps at FF, about 20 ps later than leaves 15 and 16 of the same
  branch at both corners: the reach buffer hung one stage below the branch buffer. They had no
  delay buffer, since the balance after the tree left them late, so no removal could take time
  out of them, and the flavour steps take under 2 ps at FF.
- The delay buffers of leaves 6, 7, 10, 30 and 31 stayed in: the round's removal rule took a
  delay buffer out only when the leaf then fitted at FF, and one removal left them late there.

Trees compared from one placement
---------------------------------

Each tree was built by the flow's clock tree step and global route (with its repair) from the
placement of that build, at three threads, in a folder of its own, and measured as above with the
global route's estimated wires. The trees' settings were given to the flow's scripts through
variables of a scratch copy, and the measuring session was a scratch script; neither is in the
tree, and only the tree taken is. Those wires are pessimistic: the stock tree's port registers lay
about 16 ps later on the figure there than after the route. What a tree fixes is each leaf's
difference between the corners and whether it has a delay buffer that the rounds can take out,
so the table gives, over the port registers' leaves, the largest difference (FF offset less SS
offset) and the port registers on leaves where no shift of cell delay (taken as two thirds as
long at FF as at SS) brings every register inside the window at both corners.

.. list-table::
   :header-rows: 1

   * - Tree
     - Reach buffers
     - Delay buffers
     - Spine registers after the balance (placement's wires, SS)
     - Largest difference FF less SS
     - Port registers with no fitting shift
   * - clusters of 40 within 50 um, buffers 100 um apart, reach beyond 80 um below the branch
       buffer (the tree of 6affed8)
     - 3
     - 477
     - 547.1 to 589.6 ps
     - 19.5 ps
     - 267
   * - the same, buffers 50 um apart
     - 5
     - 395
     - 550.7 to 607.8 ps
     - 17.5 ps
     - 49
   * - clusters of 25 within 30 um
     - 2
     - 751
     - 548.6 to 629.8 ps
     - 16.6 ps
     - 25
   * - buffers 50 um apart, reach beyond 50 um
     - 11
     - 385
     - 549.8 to 596.8 ps
     - 7.8 ps
     - 0
   * - reach buffers beside the branch buffer
     - 3
     - 421
     - 547.7 to 570.9 ps
     - 14.5 ps
     - 191
   * - buffers 50 um apart, reach beyond 50 um beside the branch buffer
     - 11
     - 316
     - 549.6 to 581.4 ps
     - 13.5 ps
     - 40
   * - clusters of 25 within 30 um, buffers 50 um apart, reach beyond 50 um beside the branch
       buffer (taken)
     - 5
     - 446
     - 552.7 to 611.7 ps
     - 5.6 ps
     - 0

With buffers 50 um apart and reach beyond 50 um but the reach buffer below the branch buffer, the
west leaves all hung on reach buffers with no delay buffer and lay about 25 ps (SS) and 30 ps
(FF) late; beside the branch buffer, the balance gives them delay buffers. The tree taken also
spans its leaves over 30 um, so a leaf's own spread is smaller. Its latest register at the global
route lay at 614.4 ps against 651.2 ps for the old tree, and the global route's repair ended at
+16.0 ps of setup and +15.0 ps of hold against +5.2 ps and -4.3 ps. Its one weak group: six leaves
of the edge input at x = 49 to 59 um, y = 190 to 208 um, lay +45.1 to +57.1 ps at SS and +29.2 to
+39.6 ps at FF there, later at SS than at FF, each with one delay buffer that the rounds may take
out. A seventh variant, the partition latency in the balance set to the 242.7 ps measured above
in place of 262 ps, left more leaves without a fitting shift (50) and was not taken: the
placement's estimated wires put the top's registers about 19 ps later against the partitions'
clock pins than sign-off does, and the latency's excess makes up most of it.

Change
------

Commit ecff846:

- ``flow/voxelizer/clock.tcl``: the tree builder clusters at most 25 registers within 30 um and
  puts buffers at most 50 um apart.
- ``flow/lib/clock_reach.tcl`` and ``CLOCK_REACH`` in the top's configuration: leaf buffers more
  than 50 um from their branch buffer get a reach buffer, which takes its input from the branch
  buffer's own input net.
- ``flow/lib/clock_window.py``: the removal before a rerouting round takes a late leaf's delay
  buffer out even when the leaf stays late, as long as no port register of it ends early at
  either corner (at SS within what a flavour round can lift again). On the measurement of the
  round of 6affed8 it chose seven removals in place of two.
- ``finish-top`` keeps a digest of the tree step's scripts and settings and, when it changes,
  removes the top's results from the clock tree on, since ORFS's clock tree stage does not depend
  on them.

The pass
--------

``make signoff`` at ecff846 on the build of 6affed8: the partition's steps and its sign-off runs
found their outputs in place; the top ran again from its clock tree.

The stock top's steps, with the stops on the way:

- ``finish-top``: the clock tree step gave the same tree as the comparison's (5 reach buffers,
  446 delay buffers, spine registers at 552.7 to 611.7 ps with the placement's wires); the
  detailed route ended with 0 violations and 378,098 um of wire.
- ``eco-top`` stopped at its first start: one register, ``stage2_rows[7]`` of the transform unit,
  read 55.6 ps of clock slew at FF on ``clknet_5_26__leaf_clk_spine_regs``, the net of an H-tree
  branch buffer that drives registers itself, and the ECO took only ``clknet_leaf_*`` nets for
  leaves. Commit 5796757 reads both kinds of name; the ECO then moved the register onto leaf 153,
  6.0 um away.
- ``window-top`` (at 5796757): on sign-off's extraction of the routed top the port registers lay
  -14.5 to +45.7 ps at SS and -5.6 to +31.7 ps at FF from the published figure, 94 and 134
  outside the window, against 539 and 386 at the same step on the old tree (build of 45bb478,
  the tree that the build of 6affed8 kept). Its flavour rounds
  (28 swaps) left 93 outside at each corner, all on the edge input's leaves 48 to 53 and on
  single registers.
- Cause of those 93, read on the extraction: the balance after the tree had put three delay
  buffers (54 ps at SS) ahead of the branch buffer ``clkbuf_5_3__f_clk_spine_regs``, which drives
  one port register itself as well as leaves 48 to 53, and the leaves' own removals could take out
  only about 18 ps. Commit 11b88ca makes the removal before the clock round take out a late branch
  buffer's delay buffers too. The pass was stopped at the start of ``round-top`` and taken up at
  11b88ca; ``window-top`` ran again, since its scripts had changed, and moved nothing more.
- ``round-top`` (at 11b88ca): the removal took out two delay buffers ahead of
  ``clkbuf_5_3__f_clk_spine_regs``, one ahead of ``clkbuf_5_26__f_clk_spine_regs`` and the own
  delay buffers of leaves 28, 29, 39, 40 and 44; the reach rule moved ``clkreach_2_buffer`` and
  ``clkreach_3_buffer`` (181.9 and 99.7 um from their driver). After the round's route the port
  registers lay -36.7 to +11.2 ps at SS and -18.2 to +12.9 ps at FF: one outside at each corner,
  the port register that ``clkbuf_5_3__f_clk_spine_regs`` drives itself. The flavour rounds then
  took that branch buffer for a leaf and slowed it twice, to RVT, which moved its six leaves too:
  86 outside at SS and 11 at FF at the round's end. The setup mend swapped 4 cells.
- ``porthold-top``: no path from a data input port within 10 ps of hold at FF, nothing to mend.

Commit a412171 makes the flavour round leave a branch buffer that drives other leaves, and
makes the removal list a branch buffer's own port registers that its removals leave early. It
was tried on the round's own measurement files only (there the flavour choice moves nothing),
and no step of this pass ran it: the pass went on at 11b88ca.

The sign-off runs, the kit-update ECO and the own checks, all in that ``make signoff`` at
11b88ca:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
     - Port registers outside the window (SS, FF)
   * - Stock top ``voxelizer``
     - SIGNOFF PASS, 30 checks: setup +17.6 ps at SS, hold +3.3 ps at FF, port skew 15.0 to
       27.5 ps (45.45), worst slew 206 ps, IR 1.14% and 1.19%, 216.4 mW, DRC 0, record met
     - insertion 554.9 ps (580) and skew 50.9 ps pass; flat setup +20.8 ps at SS and hold
       +10.1 ps at FF, four-state reset, scan flush, SLVT share, utilization and feed points pass;
       window fails
     - 86 (-21.1 to +27.3 ps), 11 (-12.2 to +18.1 ps); published figure 501.1 ps and 331.5 ps
   * - Kit-update top ``voxelizer_eco``, ``--release``
     - SIGNOFF PASS, 31 checks: setup +15.3 ps at SS, hold +9.8 ps at FF, port skew 23.7 to
       38.0 ps, worst slew 209 ps, IR 1.15% and 1.19%, 216.7 mW, DRC 0, record met
     - insertion 557.8 ps (595) and skew 64.9 ps pass; flat setup +21.9 ps and hold +10.1 ps,
       scan flush, SLVT share, utilization, feed points, banned cells (0) and the ECO's difference
       (151 added, 53 resized, 4 removed at the top) pass; window fails
     - 1 (-40.0 to +10.7 ps), 1 (-21.1 to +12.7 ps); published figure 509.5 ps and 337.1 ps

At the kit-update ECO the removal took out the last delay buffer ahead of
``clkbuf_5_3__f_clk_spine_regs`` and the own delay buffers of leaves 41 to 43; its flavour rounds
found the branch buffer at the slow end of its ladder and moved nothing. The one port register
left outside at each corner of the release level is ``head_record[216]`` of the edge input, the
register that ``clkbuf_5_3__f_clk_spine_regs`` drives itself: its branch's delay buffers are gone
for the 93 port registers of its six leaves. The stock top keeps the 86 and 11 that its flavour
rounds made. Hand-off views of both levels build and pass their checks. The record of figures
(``runs/signoff.csv``) was renewed for both top levels from ``--only
parasitics,slack,exceptions,size,placement --record`` runs of their own on this build.

Left open: ``head_record[216]`` needs its own leaf (the top ECO's move of a register onto the
nearest leaf, for port registers on a branch buffer's net), and the stock top needs its clock
round again with the scripts of a412171. A ``make signoff`` at a412171 on this build finds the
window round's scripts changed while the top's database is a later step's output, and its guard
stops that step; the stock top's steps therefore run again from the clock tree (the tree step's
digest removed) in the next pass.
