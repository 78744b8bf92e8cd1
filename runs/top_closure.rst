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
