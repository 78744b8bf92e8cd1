Top clock tree with every register on a leaf
============================================

The pass at 11b88ca signed off both top levels but left one port register outside the
architecture's 15 ps window at each corner of the release level: ``head_record[216]`` of the edge
input, which the H-tree branch buffer ``clkbuf_5_3__f_clk_spine_regs`` drove itself beside the
leaves of 93 more port registers (``runs/top_tree_spacing.rst``). The balance after the tree had
taken that branch buffer for a leaf and put delay buffers ahead of it; the window round's removal
of them for the 93 left ``head_record[216]`` 40.0 ps early at SS. This record is of the change to
the tree step and of the pass that took it from an empty build folder.

Change
------

- Commit a9f6add (with 748eb12, which only shares the list of the tree's nets): after the tree
  and before the reach rule and the balance, ``clock_reach::lift_registers`` moves every
  register whose clock pin hangs on the net of a clock buffer that also drives leaf buffers onto
  the nearest (Manhattan) leaf buffer of that net, a buffer that drives clock pins and no other
  buffer. A net with registers and branch buffers but no such leaf is named in the log and left.
- Tried before the pass on the partition's tree of this build (``4_cts.odb``), read in a scratch
  session that wrote nothing: the tree has no such net and nothing moved; with three registers
  put by hand from their leaf onto the leaf's parent net, the step moved all three onto a leaf
  of that net (2.3 to 5.2 um from its driver).
- Commit a412171 (flavour rounds leave a branch buffer that drives other leaves), which had run
  on measurement files only, runs in this pass for the first time.

The pass
--------

``make signoff SIGNOFF_SIDE_JOBS=4`` at commit 748eb12, on a new machine of the same kind, with
an empty build folder, started at 22:20:53 UTC. The machine's earlier build was gone, so every
step ran from synthesis. The pass was stopped in ``round-top`` (started 03:34:56) to land before the session's end; phase 3 (the
sign-off runs of both tops, the top's kit-update ECO and the own checks) did not run.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
     - Result
   * - ``finish-partition``
     - 0
     - 67.3 min
     -
   * - ``eco-hold-partition``
     - 0
     - 27.1 min
     -
   * - ``views-partition``
     - 0
     - 1.4 min
     - one session a corner
   * - ``premend-bench``
     - 0
     - 23.8 min at 4 jobs
     - the two runs fail before the mend, pass after it
   * - ``partition-signoff``
     - 0
     - 63.5 min at 4 jobs
     - SIGNOFF PASS, 29 checks: setup +10.7 ps at SS, hold +5.3 ps at FF, 42.66 mW
   * - ``kit-partition``
     - 0
     - 37.6 min
     -
   * - ``partition-eco-signoff``
     - 0
     - 74.4 min at 4 jobs
     - SIGNOFF PASS, 30 checks: setup +10.8 ps, hold +10.0 ps, 42.71 mW
   * - ``finish-top``
     - 0
     - 109.5 min
     - detailed route 63.7 min on 8 threads
   * - ``eco-top``
     - 0
     - 70.8 min
     - no register clock pin over 50 ps of slew at FF, no delay cell added, detailed route with
       0 faults
   * - ``window-top``
     - 0
     - 38.0 min
     - see below

The partition levels give the same setup and hold figures as their sign-off runs at aaea1bb.

Clock tree step of the top
--------------------------

From ``4_1_cts.log``:

- ``clock_reach: register u_front_end.u_edge_input.head_record[216] moved from
  clknet_5_3__leaf_clk_spine_regs (clkbuf_5_3__f_clk_spine_regs) to clknet_leaf_48_clk_spine_regs,
  33.3 um from its driver``, and ``u_front_end.u_transform_unit.stage2_rows[7]`` from
  ``clknet_5_26__leaf_clk_spine_regs`` to ``clknet_leaf_153_clk_spine_regs``, 6.8 um from its
  driver: the two registers that the pass at 11b88ca found on branch nets, and no other.
- The reach rule added the same 5 buffers as at 11b88ca, and the balance 446 delay buffers; the
  6,721 registers that it counts lay at 551.7 to 599.0 ps with the placement's wires, mean
  561.4 ps.
- The top's ECO found no register clock pin over 50 ps of clock slew at FF, where at 11b88ca it
  had stopped on ``stage2_rows[7]`` and moved it by commit 5796757.

Window round of the stock top
-----------------------------

Flat measurements of the round (``window-top.log``) on sign-off's extraction of the top after
its ECO, offsets from the published figure:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Published figure, SS and FF
     - Outside at SS
     - Outside at FF
   * - before any swap
     - 500.0 ps, 329.8 ps
     - 28 (-15.8 to +16.0 ps)
     - 53 (-7.0 to +17.6 ps)
   * - after the first flavour pass (14 swaps)
     - 500.1 ps, 329.8 ps
     - 0 (-12.6 to +13.5 ps)
     - 28 (-4.2 to +16.9 ps)
   * - after the last (21 swaps)
     - 500.0 ps, 329.8 ps
     - 0 (-12.5 to +9.9 ps)
     - 9 (-4.2 to +16.0 ps)

The first measurement has fewer port registers outside than the same step of 11b88ca (94 and
134). The 9 left at FF lie on leaves 28, 29, 39, 42 and 43 (+10.9 to +16.0 ps at FF, +4.8 to
+9.9 ps at SS over their 125 port registers), each left by the round at the fast end of its
flavour ladder: the round had swapped their leaf buffers and delay buffers to SLVT. The round's setup mend found no endpoint
under 3.0 ps at SS.

``round-top`` measured the same figures again on its own extraction and chose to remove the
second balance delay buffer of each of the five leaves (14.0 to 14.3 ps at SS, 9.2 to 9.3 ps
at FF each). Its estimate from the measured delays put their 125 port registers at -9.4 to
-4.4 ps at SS and +1.6 to +6.7 ps at FF, inside the window at both corners. The ECO removed the
five buffers; the pass was stopped during the round's route, before its measurement after the
route, so whether the stock top meets the window is not known.

Open
----

- ``round-top``, ``porthold-top`` and phase 3 of this pass: the next ``make signoff`` on this
  build folder takes them up from the first step left to do.
- The window at FF at the stock top (9 port registers after ``window-top``) and at the release
  level (not yet measured on this tree).
