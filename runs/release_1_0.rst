Release 1.0
===========

Release 1.0 is the block as the clean ``make signoff`` built it: the RTL, constraints, flow and
scripts of commit a0a542c, declared as the release at commit 9ce8c05. That run ended with
``make signoff: 0 steps failed`` and exit 0, with SIGNOFF PASS on all four levels and every own
check passing, on the stock kit and on the kit-update ECO. The commits after a0a542c change only
the README, ``doc/``, ``runs/`` and ``signoff/pending``. Every timing figure rests on the SRAMs'
typical-only views with a 10% derate, so it is an estimate.

The RTL has been frozen since the plan's RTL freeze, with two changes, each for a report. The edge
input's queue count takes the accept signal as a late select (commit 20d914f, from a timing
report), and the assertions arm after three edges in reset (commit 3a81f43, from the top's
gate-level simulation). The partition measures 123.12 um square (15,159 um2), with 3,768.5 um2 of
standard cells at 54.9% utilization, and the die 258.228 x 342.36 um (88,407 um2).

How the run was made
--------------------

The run began with build/ emptied at 08:55 UTC on 2026-12-25, at commit 4dece90. Its steps take
about seven hours end to end, more than one working session, so the run went over three sessions
and was taken up again by ``make signoff`` at commits 2cf660c, c83f802, 15ea2c2 and a0a542c. A
taken-up run redoes a flow stage only when the content of its inputs has changed, and a sign-off
run only when its configuration or an input that it read has changed
(``scripts/signoff_unchanged.py``). It was not made in one uninterrupted pass.

At a0a542c the stock top gained its window round (``runs/top_window.rst``), and every step after
it was redone: the top's sign-off run, own checks and hand-off, then the top's kit-update ECO with
its sign-off run, own checks and hand-off. The partition's databases did not change there.

Steps
-----

The steps as each taking-up's ``build/make_signoff/steps.tsv`` listed them, with the exit status
and time of the run that finished each. The pass at a0a542c is kept in
``build/make_signoff_a0a542c/``. Steps that do not read each other's results run side by side
(``scripts/make_signoff.sh``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Step
     - Exit, time
     - Commit
     - Result
   * - ``finish-partition``
     - 0, 52 min
     - 4dece90
     - Partition rebuilt from RTL to GDS, run alone first. The flow's final report reads setup
       -0.56 ps.
   * - ``eco-hold-partition``
     - 0, 24 min
     - 2cf660c
     - 79 threshold swaps for hold, checked for setup, then the repair round. Setup read -8.9 ps
       at SS on sign-off's extraction after the swaps and +7.2 ps after repair (two cells
       resized). No delay cell was needed, and the route left 0 faults.
   * - ``views-partition``
     - 0, 2 min
     - 2cf660c
     - LEF and Liberty, one corner a session.
   * - ``partition-signoff``
     - 0, 71 min; again 37 min
     - 2cf660c; c83f802
     - SIGNOFF PASS with setup +10.7 ps at SS, hold +5.3 ps at FF in both modes, IR 0.69%,
       42.7 mW, 23,417 cells at 54.9%, latency 263 ps and skew 25.3 ps. It ran again on the same
       database because taking the run up had merged its GDS anew with a date, and gave the same
       figures.
   * - ``finish-top``
     - 0, 103 min
     - 2cf660c
     - Top from synthesis to GDS against the new partition views.
   * - ``eco-top``
     - 0, 58 min; again 46 min
     - 2cf660c; c83f802
     - The first pass found no reset-port shift path within 10 ps of hold and added nothing.
       After the first sign-off run it moved six edge input registers from leaf 19 to leaf 20
       and added five delay cells for hold, with 0 route faults.
   * - ``window-top``
     - 0, 36 min
     - a0a542c
     - New at a0a542c, after the own checks had failed on the window. 17 flavour swaps on 16
       leaves took the port registers outside the window from 90 at SS and 1 at FF to none. No
       setup endpoint fell under 3 ps, so the mend swapped nothing (``runs/top_window.rst``).
   * - ``kit-partition``
     - 0, 39 min
     - 2cf660c
     - Kit update, the partition's ECO (0 banned instances, two cells resized, setup +9.1 ps and
       hold +10.0 ps in the session) and its views.
   * - ``partition-eco-signoff``
     - 0, 82 min; again 35 min
     - 2cf660c; c83f802
     - SIGNOFF PASS on the updated kit with setup +10.8 ps, hold +10.0 ps at FF, IR 0.70%,
       42.7 mW, frozen pass and 0 banned instances. It ran again on the same database after the
       kit update had been written anew (its compressed Liberty is dated), with the same figures.
   * - ``top-signoff``
     - 1, 60 min; then 0, 52 min; then 0, 53 min
     - 2cf660c; c83f802; a0a542c
     - First **SIGNOFF FAIL** on clock slew at TT alone (64.4 ps at six pins of leaf 19,
       ``runs/top_leaf_reach.rst``). On the mended top SIGNOFF PASS with setup +3.0 ps and hold
       +2.7 ps at FF. After the window round **SIGNOFF PASS**, 30 checks, with setup +5.6 ps,
       hold +4.1 ps at FF and +7.2 ps at SS, slew 47.5 ps, IR 1.19% and 214.6 mW.
   * - ``own-checks``
     - 2, 36 min; then 0, 37 min
     - c83f802; a0a542c
     - First every check passed but the port registers' window (90 outside at SS, 1 at FF).
       After the window round every check passes, with flat setup +20.7 ps, flat hold +4.1 ps,
       0 outside the window at SS and FF, insertion 558.5 ps and skew 44.2 ps.
   * - ``handoff``
     - 0, 3 min; again 4 min
     - c83f802; a0a542c
     - GDS, LEF, Liberty at three corners, netlist, SPEF per corner and SDC by mode for both
       levels, loaded back (0 of 2 levels failed). The fault test rejects the damaged copies.
   * - ``eco-kit-top``
     - stopped once in its route; then 0, 80 min; again 0, 82 min
     - 2cf660c; 15ea2c2; a0a542c
     - On the stock top as it was at 15ea2c2: 58 port registers outside the window at SS and 1
       at FF on the new RC, repair from -6.7 ps to +10.4 ps, 15 flavour swaps and one setup swap.
       Again on the windowed stock top at a0a542c: no banned instance, 0 outside on the new RC
       (518.8 ps at SS, 344.9 ps at FF), the delay buffers of leaves 26 and 129 removed and none
       moved. Repair took setup from +4.5 ps to +16.5 ps and hold at FF from +6.0 ps to
       +15.0 ps (73 cells on a new master) with no delay cell, and the route left 0 faults.
       Flavour rounds (4 swaps) left all 1,062 inside at SS and FF, and three threshold swaps
       mended setup (``skid_record[198]`` from -9.4 ps to +4.2 ps), all kept for hold.
   * - ``top-eco-signoff``
     - 0, 53 min; again 0, 56 min
     - 15ea2c2; a0a542c
     - First SIGNOFF PASS with setup +7.3 ps. On the ECO of the windowed top **SIGNOFF PASS** on
       the updated kit, 31 checks, with setup +6.2 ps, hold +8.3 ps at FF and +26.6 ps at SS,
       slew 48.9 ps, IR 1.15% and 1.21%, 214.9 mW and frozen pass.
   * - ``own-checks-eco``
     - 0, 42 min; again 0, 28 min
     - 15ea2c2; a0a542c
     - Every check passes, with flat setup +21.5 ps and hold +8.3 ps, 0 outside the window at SS
       and FF (522.7 ps and 348.0 ps), insertion 572.4 ps, skew 46.7 ps, 0 banned instances and
       324 added, 79 resized and 2 removed at the top.
   * - ``handoff-eco``
     - 0, 4 min; again 3 min
     - 15ea2c2; a0a542c
     - The same views from the ECO databases, loaded back (0 of 2 levels failed).

Taking the run up twice showed three ways in which a finished step was redone with no change of
content. Each is mended:

- The partition's views were written again, newer than the top's synthesis, and make began to
  rebuild the top. It was stopped within four minutes, the top's synthesis came out byte for
  byte the same, and its stage dates were put back. The views and the top ECO now run again only
  when their inputs or settings change.
- ORFS merges a GDS again at every ``finish``, with a date, so sign-off runs that read it counted
  as stale. Stock GDS files now get fixed header dates (``scripts/gds_dates.py``).
- The kit update was written again, and its Liberty is gzip-dated. It now runs only when its
  script changes.

A further ``make signoff`` at commit 69e7fd3 (records only since a0a542c) found every flow
stage, ECO and sign-off run current and did not redo them (0 to 44 s each). It ran the own checks
again with the same figures (``own-checks`` exit 0 in 40 min, ``own-checks-eco`` exit 0 in
31 min), checked the hand-off views of both builds and ended with ``make signoff: 0 steps
failed``, exit 0 (``build/make_signoff/``).

Release runs
------------

``signoff run CONFIG --release --out build/scratch/...`` was run on each level's databases as
``make signoff`` left them at a0a542c, each in a folder of its own and not as a step of ``make
signoff``. The two tops were run on the databases after the window round. The partitions'
release runs were made after the run had reached 15ea2c2. Their databases did not change at
a0a542c, and every input that their reports list has the digest that the command read.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Release bars
     - Checks passed
   * - ``voxel_partition``
     - SIGNOFF PASS
     - met
     - 29
   * - ``voxel_partition_eco``
     - SIGNOFF PASS
     - met
     - 30
   * - ``voxelizer``
     - SIGNOFF PASS
     - met
     - 30
   * - ``voxelizer_eco``
     - SIGNOFF PASS
     - met
     - 31

The tops' lines, as the command printed them:

::

    SIGNOFF PASS voxelizer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS voxelizer_eco: 31 passed; not applicable: antenna, rebuilt, faults

Open items
----------

- Partition hold margin (``signoff/pending``, ``partition_hold_margin``). The rebuilt partition
  has +5.3 ps at FF alone (lane input ``port_set[1]`` with its 0 ps input delay), inside the 4 to
  6 ps that flat timing costs a block's inside rather than above it. It is a project target, not
  a sign-off limit. In flat timing across the die the partitions' inside paths read +10.1 ps and
  flat hold passes. Threshold swaps alone left route 4 at +1.1 ps, and the repair round took
  route 4 to +7.3 ps in a trial (``runs/partition_hold_repair.rst``). The partition's clock
  latency is 263 ps against the 220 ps planned (the plan, Clocks, resets and test), and its M6
  pins are as before (review G1).
- The stock top's window is met by a round after routing, not by the tree. The spine's leaves
  are balanced on the flow's estimated clock wires, whose delay the long wires keep at FF, while
  the partitions' cells, most of the figure, are nearly twice as fast there. The round makes at
  most five passes of one flavour step each, and a leaf at the end of its ladder is left and
  listed, so a rebuilt top with a wider spread could miss the window. The spread before each
  round is kept in the runs table. ``clock-round-top``, which also removes and moves delay
  buffers and routes them, is not a step of ``make signoff`` and has had only its measurement,
  on route 7.
- The flow's own hold repair does not see the shift constraints. The top ECO mends the reset
  ports' shift hold when it is missed (route 7 from -23.6 ps to +2.6 ps). The clean run's top
  had no such path within 10 ps.
- The tree builder gave leaf 19 registers 40 um from its driver, and the top ECO moves them after
  routing (``runs/top_leaf_reach.rst``). The tree's clustering is unchanged, so a rebuilt top may
  need the move again. The ECO makes it wherever a clock pin reads over 50 ps at FF.
- The partition's hold ECO leaves flops at RVT, where the plan keeps flops at LVT, and the top's
  kit-update ECO took six scan flops from SDFHx1_L to SDFHx2_R. The flow bars SLVT flops.
- Route 7's M7 straps over a partition were 22 pairs from 7.56 um, one pair short of symmetric
  about the centre line at the far edge. The context extraction measures each orientation as
  built.
- One coverage exclusion (the transform chain's WAIT state) is given with its reason. The
  surviving mutants that no port can show are argued in the verification plan.
- The top's cell count is 2.5 times the statement of work's estimate, mainly in the crossbar
  lanes, the drain buffers and the transform unit's multipliers.
- The hand-off views have not been read by a chip-level flow.
