Release 1.1
===========

Release 1.1 is the functional ECO of the reserved-bit flag on the kit-update top
(Top functional ECO, release 1.1). It is declared at commit 7f1d825, from one ``make signoff``
from a clean checkout of that commit. The pass ran in two parts on one build folder: part 1 on
2026-12-26 from 18:08 to 22:30 UTC, and part 2, which took it up at the same commit, from
23:21 UTC on 2026-12-26 to 04:40 UTC on 2026-12-27. No step failed in either part. Every timing
figure rests on the SRAMs' typical-only views with a 10% derate, so it is an estimate.

How the pass is made
--------------------

- Commit 7f1d825, cloned afresh into a folder of its own, with build/ linked to the empty folder
  ``/var/cache/voxelizer-p12``. Started with ``make signoff`` at its defaults
  (``SIGNOFF_JOBS=8``, ``SIGNOFF_SIDE_JOBS=3``) at 18:08:43 UTC on 2026-12-26.
- No other flow, sign-off run or release run ran on the machine beside it.
- Part 1 ran phases 1 and 2 and the window round. It was stopped at 22:30:01 UTC, 4 seconds after
  ``window-top`` ended, while the first two steps of phase 3 were starting, so that the session could
  land. Phase 3 was then estimated at about four hours more; it took 5 h 19 min in part 2, and a
  session lands within six.
- Part 2 started ``make signoff`` at 23:21:41 UTC on 2026-12-26, 51 minutes after the stop, from a
  fresh clone of commit 7f1d825 into the same folder as part 1's, with build/ linked to the same
  ``/var/cache/voxelizer-p12`` and the same defaults. No other flow, sign-off run or release run
  ran beside it. The stage stamps (``scripts/stage_dates.py``, the flow's done files and
  ``scripts/signoff_unchanged.py``) decided which steps were current: every step that part 1 had
  finished was found current, and part 2 ran phase 3 (below). Before part 2 started, part 1's
  logs in ``build/make_signoff/`` were copied to ``build/make_signoff_part1/``, since the script
  starts ``steps.tsv`` anew.

Commit 7f1d825 changed only how ``make signoff`` runs its steps:

- A sign-off run that sits beside a step of the longest chain takes ``SIGNOFF_SIDE_JOBS``: the
  stock and kit-update tops' runs now do too, where they took 8 before.
- Release 1.1's sign-off step is its release run (``signoff run
  signoff/voxelizer_func_eco.toml --release``). That run also writes the netlist and extraction
  that the level's own checks and hand-off read. The release flag is part of the run's stamp, so
  a plain run is never taken for it. The stamp test rejects that case
  (``make signoff-unchanged-fault``).
- The level's own checks are split. ``own-checks-func-eco-db`` reads only the databases, the
  chains' record and the patched RTL, and runs beside the release run.
  ``own-checks-func-eco-timing`` (flat timing, insertion and skew) reads the run's netlist and
  extraction, and runs after it.
- The kit-update ECO's hand-off runs once that level's sign-off run ends. Release 1.1's hand-off
  runs once its own release run and that hand-off have ended, since it reads the kit-update
  partition views.
- The functional ECO's checks write their context extraction and banned-cell log in folders of
  their own. The kit-update ECO's checks share neither with them now.

Cores by phase
--------------

Threads at once at the defaults, as ``scripts/make_signoff.sh`` runs them. A flow step keeps its
own thread count, since a run repeats exactly only at a fixed count. The machine has 15 cores.

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps side by side
     - Threads
   * - 1
     - partition flow step (``finish-partition``, ``eco-hold-partition``), then its views
     - 8
   * - 2
     - top flow step 8; partition sign-off run 3, then the partition's kit ECO 4, then the
       partition ECO's sign-off run 3; the patched synthesis 2, then its bench 3
     - at most 15
   * - window round
     - ``window-top``
     - 8
   * - 3
     - kit ECO of the top 8 beside the stock top's sign-off run 3 (then its own checks and
       hand-off, 2); then the functional ECO 8 beside the ECO top's sign-off run 3 (then its
       own checks and hand-off, 2 each); then the release run 8 beside the functional ECO's
       database checks 1
     - at most 15

A sign-off run's ``-j`` is the number of its checks at once. While the partition's run at 3 was in
its mutants, one bench process ran at a time (``ps`` at 20:28 UTC).

Part 1: steps
-------------

``build/make_signoff/steps.tsv`` of the pass, with each step's start (UTC) and time.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Step
     - Exit
     - Start, time
     - Result
   * - ``finish-partition``
     - 0
     - 18:08, 46.6 min
     - Partition from RTL to GDS at 8 threads.
   * - ``eco-hold-partition``
     - 0
     - 18:55, 22.3 min
     - The partition's hold ECO.
   * - ``views-partition``
     - 0
     - 19:17, 1.8 min
     - LEF and Liberty, one corner a session.
   * - ``func-synth``
     - 0
     - 19:19, 2.5 min
     - Release 1.1's patched sources and their synthesis.
   * - ``func-bench``
     - 0
     - 19:21, 37.1 min
     - Every run on the patched RTL passes. On the release 1.0 RTL and the stock netlist every
       old run passes and every new run fails, and the mutants of the new logic are caught.
   * - ``partition-signoff``
     - 0
     - 19:19, 70.0 min
     - **SIGNOFF PASS**, with setup +10.7 ps at SS, hold +5.3 ps at FF and +19.0 ps at SS, IR
       0.69%, 42.7 mW, 23,417 cells at 54.9%, latency 263 ps and skew 25.3 ps. The figures are
       the clean build's.
   * - ``finish-top``
     - 0
     - 19:19, 91.6 min
     - Top from synthesis to GDS against the partition's views.
   * - ``kit-partition``
     - 0
     - 20:29, 27.0 min
     - Kit update, the partition's kit ECO and its views.
   * - ``eco-top``
     - 0
     - 20:51, 38.1 min
     - The top's ECO after routing.
   * - ``partition-eco-signoff``
     - 0
     - 20:56, 61.7 min
     - **SIGNOFF PASS** on the updated kit, 30 checks, with setup +10.8 ps, hold +10.0 ps at FF,
       IR 0.70%, 42.7 mW. The figures are the clean build's.
   * - ``window-top``
     - 0
     - 21:57, 32.0 min
     - 17 flavour swaps on 16 leaves (below). No setup endpoint fell under 3 ps at SS, so the
       mend swapped nothing.

What part 1 built, against the clean build's databases (SHA-256 of each file):

- Partition: ``6_final.odb`` and ``6_final.gds`` of the stock partition, and ``6_final.odb`` of
  its kit-update ECO, are equal byte for byte. The kit-update ECO's GDS differs in 1,688 bytes of
  a file of the same size, at the structures' date fields.
- Stock top: its synthesis, ``3_place.odb`` and ``4_cts.odb`` are equal byte for byte. The
  global and detailed route databases differ in their bytes, but the DEF written from each
  (``write_def``, date lines left out) is equal. After ``eco-top`` and ``window-top``,
  ``6_final``'s 130,617 components have the same masters and places, and the wires of 60 of its
  42,606 nets differ, as in the pass at 6756ef1. The ECO rounds' routes do not repeat exactly,
  so the rebuilt top's figures come from its own sign-off run in part 2.

Between the parts: the stamps
-----------------------------

Part 2's first lines (``make signoff`` on the same build folder), and what each step of phases 1
and 2 found:

::

    stage_dates: 231 files keep their recorded dates, 0 are new or changed
    signoff_unchanged: build/signoff/voxel_partition is the run of signoff/voxel_partition.toml on its 45 unchanged inputs, verdict PASS, exit 0

- ``scripts/stage_dates.py`` found none of the 231 committed files that the stages read new or
  changed against part 1's record.
- ``scripts/signoff_unchanged.py`` took both partition sign-off runs as current, each on inputs
  whose content had not changed (2 s each).
- The flow's done files and the stage scripts' own digests found ``eco-hold-partition``,
  ``views-partition``, ``func-synth``, ``kit-partition``, ``eco-top`` and ``window-top`` current
  (0 s each: "already the hold ECO's output", "the partition's views are those of 6_final.odb",
  "already the synthesis of build/func_eco/src", "already the kit ECO of the stock partition",
  "the window round's output on the top ECO's", "already the window round's output").
- ``finish-partition`` (21 s) and ``finish-top`` (48 s) merged their GDS again by make's date
  rules; no flow stage ran. The partition's merged GDS is equal byte for byte to part 1's and the
  clean build's (SHA-256 e24be0493d389f02...). The top's was merged from the same
  ``6_final.def``, which part 1's window round wrote and part 2 did not touch.
- ``func-bench`` runs its benches at every pass: it found its sources, cases and every build
  current and ran the 27 runs and the 7 mutants again in 10.4 min, with the same results as in
  part 1.

Part 2: steps
-------------

``build/make_signoff/steps.tsv`` of part 2, with each step's start (UTC) and time. The first
eleven rows are the steps that part 1 had finished.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Step
     - Exit
     - Start, time
     - Result
   * - ``finish-partition``
     - 0
     - 23:21, 21 s
     - Current; GDS merged again (above).
   * - ``eco-hold-partition``
     - 0
     - 23:22, 0 s
     - Current.
   * - ``views-partition``
     - 0
     - 23:22, 0 s
     - Current.
   * - ``func-synth``
     - 0
     - 23:22, 0 s
     - Current.
   * - ``partition-signoff``
     - 0
     - 23:22, 2 s
     - Current: part 1's run, SIGNOFF PASS (29 checks).
   * - ``kit-partition``
     - 0
     - 23:22, 0 s
     - Current.
   * - ``partition-eco-signoff``
     - 0
     - 23:22, 2 s
     - Current: part 1's run, SIGNOFF PASS (30 checks).
   * - ``finish-top``
     - 0
     - 23:22, 48 s
     - Current; GDS merged again (above).
   * - ``eco-top``
     - 0
     - 23:22, 0 s
     - Current.
   * - ``func-bench``
     - 0
     - 23:22, 10.4 min
     - Every run on the patched RTL passes (9 of 9). On the release 1.0 RTL and the stock netlist
       every old run passes and every new run fails (18 of 18 as expected), and the 7 mutants of
       the new logic are caught.
   * - ``window-top``
     - 0
     - 23:32, 0 s
     - Current.
   * - ``eco-kit-top``
     - 0
     - 23:32, 98.1 min
     - The top's kit-update ECO: 237 hold buffers, then its window round, 10 port registers outside
       at SS before it and 0 after 4 swaps (below).
   * - ``top-signoff``
     - 0
     - 23:32, 163.2 min at 3 jobs
     - **SIGNOFF PASS**, 30 checks, on the stock top: setup +6.3 ps at SS, hold +4.1 ps at FF and
       +6.9 ps at SS, IR drop 1.19%, 214.6 mW, 41,344 cells, clock slew 47.5 ps, DRC 0; record
       19 of 19.
   * - ``func-eco-top``
     - 0
     - 01:10, 61.5 min
     - The functional ECO: 49 cells added, 0 resized, 2 removed, 57 fill cells replaced; outline,
       792 pins and the macros unchanged.
   * - ``top-eco-signoff``
     - 0
     - 01:10, 166.6 min at 3 jobs
     - **SIGNOFF PASS**, 31 checks, on the kit-update top: setup +6.8 ps at SS, hold +8.3 ps at FF
       and +26.6 ps at SS, IR drop 1.21%, 214.9 mW, 41,666 cells, clock slew 48.9 ps, DRC 0;
       record 19 of 19.
   * - ``own-checks-func-eco-db``
     - 0
     - 02:11, 15.4 min
     - Chains against the stock stitch (chains 64 and 81 one flop longer, the longest 354 flops),
       scan flush of 84 chains (23,974 flops), SLVT share, utilization, bump feeds, four-state reset on the patched RTL, banned
       cells, the ECO's diff and cone proof; each fault test rejected its bad input.
   * - ``own-checks``
     - 0
     - 02:15, 44.7 min
     - Stock levels: flat setup +20.7 ps at SS and hold +4.1 ps at FF; published insertion
       509.7 ps and 338.7 ps with all 1,062 port registers inside the window; insertion 558.7 ps
       and skew 44.5 ps at SS; SLVT share 17.3% and 5.1%; utilization 54.9%; scan flush of 16 and
       84 chains; four-state reset; each fault test rejected its bad input.
   * - ``func-eco-signoff``
     - 0
     - 02:11, 65.4 min at 8 jobs
     - **SIGNOFF PASS** with ``--release``, 31 checks (below).
   * - ``handoff``
     - 0
     - 03:00, 3.7 min
     - Stock hand-off views built and read back.
   * - ``own-checks-func-eco-timing``
     - 0
     - 03:17, 26.6 min
     - Flat setup +21.5 ps at SS and hold +10.1 ps at FF; published insertion 524.7 ps and
       349.5 ps with all 1,063 port registers inside the window (-13.1 to +5.0 ps at SS, -3.7 to
       +12.9 ps at FF); insertion 574.5 ps and skew 46.5 ps at SS; the straps move hold by at
       most 1.45 ps. This step has no fault tests of its own: the flat timing and clock checks'
       fault tests ran in ``own-checks`` and rejected their bad inputs there.
   * - ``own-checks-eco``
     - 0
     - 03:57, 43.1 min
     - Kit-update levels: flat setup +21.5 ps at SS and hold +8.3 ps at FF; published insertion
       522.8 ps and 348.0 ps with all 1,062 port registers inside the window; insertion 572.5 ps
       and skew 47.0 ps at SS; SLVT share 17.3% and 5.1%; scan flush of 16 and 84 chains; banned
       cells; the ECO's diff (324 added, 79 resized, 2 removed at the top). This step has no fault
       tests of its own.
   * - ``handoff-eco``
     - 0
     - 03:57, 3.9 min
     - Kit-update hand-off views built and read back, both levels.
   * - ``handoff-func-eco``
     - 0
     - 04:01, 4.4 min
     - Release 1.1's top views built over the partition's kit-update views and read back, both
       levels.

The script's last lines:

::

    make signoff: handoff-func-eco exit 0 after 262 s
    make signoff: own-checks-eco exit 0 after 2586 s
    stage_dates: recorded 231 files
    make signoff: 0 steps failed

Part 2 ran 23 steps: the 11 of part 1, found current, and the 12 of phase 3. It ended at
04:40:15 UTC, after 5 h 19 min.

The layout picture of release 1.1 in the README, ``runs/voxelizer_func_eco_gds.png``, is drawn
from the pass's ``func_eco/6_final.gds``, the GDS that the release run read, by ``make -f
scripts/pictures.mk pictures-func-eco`` with the pass's build folder as ``BUILD`` and
``$PYTHON_EXE`` as ``PYTHON``.

The pass's five levels
----------------------

From each level's ``build/signoff/NAME/report.json`` in the pass's build folder:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup at SS
     - Hold at FF
     - Other figures
   * - ``voxel_partition``
     - part 1
     - **SIGNOFF PASS**, 29 checks
     - +10.7 ps
     - +5.3 ps (pending)
     - IR drop 0.69%, 42.7 mW, 23,417 cells at 54.9%, latency 263 ps, skew 25.3 ps
   * - ``voxel_partition_eco``
     - part 1
     - **SIGNOFF PASS**, 30 checks
     - +10.8 ps
     - +10.0 ps
     - IR drop 0.70%, 42.7 mW
   * - ``voxelizer``
     - part 2
     - **SIGNOFF PASS**, 30 checks
     - +6.3 ps
     - +4.1 ps
     - IR drop 1.19%, 214.6 mW, 41,344 cells, clock slew 47.5 ps, DRC 0
   * - ``voxelizer_eco``
     - part 2
     - **SIGNOFF PASS**, 31 checks
     - +6.8 ps
     - +8.3 ps
     - IR drop 1.21%, 214.9 mW, 41,666 cells, clock slew 48.9 ps, DRC 0
   * - ``voxelizer_func_eco``
     - part 2, ``--release``
     - **SIGNOFF PASS**, 31 checks, release bars met
     - +2.8 ps
     - +10.3 ps
     - IR drop 1.21%, 214.9 mW, 41,713 cells, clock slew 48.9 ps, DRC 0

The record check passed on every level of the pass (19 of 19 figures on each top, within 2% of
``runs/signoff.csv``, 2% of the period for a slack), so ``runs/signoff.csv`` is not renewed. Its
rows for ``voxelizer`` and ``voxelizer_func_eco`` keep the setup slack of the clean build (+5.6 and
+3.5 ps), against +6.3 and +2.8 ps here.

Release run
-----------

``func-eco-signoff`` is ``signoff run signoff/voxelizer_func_eco.toml --release -j 8`` on the
functional ECO database that the pass built (``build/flow/results/asap7/voxelizer/func_eco``); its
stamp records the flag (``"flags": ["--release"]``) and its ``report.json`` has
``"release": true`` and nothing in ``not_run``. It ran 31 checks in 65.4 minutes, with 29 of 30
mutants caught (17 of 20 in control logic), the same four survivors as the stock top's run, and
DRC on 182 of the die's 910 windows. The command's last line:

::

    SIGNOFF PASS voxelizer_func_eco: 31 passed; not applicable: antenna, rebuilt, faults

Setup at SS is +2.8 ps, below the +3.5 ps of the database of commit 6b98289. The worst path is the
``edge_valid`` path into the edge input (``edge_valid`` to ``u_front_end.u_edge_input.skid_record[198]``,
through the port buffer ``input338``, five buffers and four gates), and the next is the same
path to ``skid_record[208]`` at +3.9 ps. The stage's own timing after its route gave +2.9 ps at SS
for the design and for the rerouted nets, against +6.2 ps before the ECO.

Step times
----------

Phase 3 against earlier runs of the same steps. The clean build's times are those of its
``make signoff`` at commit a0a542c (``build/make_signoff_a0a542c/steps.tsv``), whose sign-off runs
took 8 jobs; the functional ECO's are from its first runs at commits 6b98289 and 6756ef1, beside
other work:

.. list-table::
   :header-rows: 1

   * - Step
     - This pass, part 2
     - Earlier run
   * - ``eco-kit-top``
     - 98.1 min
     - 81.8 min (clean build)
   * - ``func-eco-top``
     - 61.5 min
     - about 45 min (commit 6b98289)
   * - ``func-eco-signoff`` (release run)
     - 65.4 min at 8 jobs
     - 1 h 46 min at 4 jobs (commit 6756ef1)
   * - ``top-signoff``
     - 163.2 min at 3 jobs
     - 52.9 min at 8 jobs (clean build), 76.4 min at 6 jobs (pass at 6756ef1)
   * - ``top-eco-signoff``
     - 166.6 min at 3 jobs
     - 56.2 min at 8 jobs (clean build)
   * - ``own-checks``
     - 44.7 min
     - 37.3 min (clean build)
   * - ``own-checks-eco``
     - 43.1 min
     - 28.0 min (clean build)
   * - ``handoff``, ``handoff-eco``
     - 3.7 min, 3.9 min
     - 4.0 min, 2.8 min (clean build)

Phases 1 and 2, part 1, against the pass at commit 6756ef1, which shared the machine with a
release run at 4 jobs and took the sign-off runs beside the chain at 6:

.. list-table::
   :header-rows: 1

   * - Step
     - This pass, nothing beside it
     - Pass at 6756ef1
   * - ``finish-partition``
     - 46.6 min
     - 47.9 min
   * - ``eco-hold-partition``
     - 22.3 min
     - 21.7 min
   * - ``partition-signoff``
     - 70.0 min at 3 jobs
     - 38.8 min at 6 jobs
   * - ``kit-partition``
     - 27.0 min
     - 30.9 min
   * - ``partition-eco-signoff``
     - 61.7 min at 3 jobs
     - 34.3 min at 6 jobs
   * - ``func-bench``
     - 37.1 min
     - 37.1 min
   * - ``finish-top``
     - 91.6 min
     - 96.4 min
   * - ``eco-top``
     - 38.1 min
     - 42.2 min
   * - ``window-top``
     - 32.0 min
     - 41.0 min

Findings:

- On this machine the flow steps take nearly as long with nothing beside them as they did
  beside the other runs: at most 10% less in phases 1 and 2, and ``eco-kit-top`` and
  ``func-eco-top`` took longer than in the clean build. The 28 minutes of ``finish-partition``
  and the 3 h 47 min of a whole release 1.0 pass came from another machine of the same kind, and
  are not met here. Part 1 took 4 h 21 min and part 2 5 h 19 min, 9 h 40 min in all.
- At 3 jobs the sign-off runs beside the chain are its longest branches. The partition's two
  runs took 70.0 and 61.7 minutes, so the window round started about 29 minutes after the top's
  ECO had ended. The stock top's run took 163.2 minutes, against 98.1 for the kit-update ECO
  beside it, and the kit-update top's run 166.6 minutes, against 61.5 for the functional ECO beside it. ``handoff-func-eco`` waits for ``handoff-eco``,
  which waits for that run, so part 2 ended 2 h 22 min after the release run. The machine had 9 to 11 of its 15 cores
  idle in those hours (load average 4.2 to 5.6 at 00:33, 01:03 and 01:10 UTC), so a larger ``SIGNOFF_SIDE_JOBS``
  where the chain has a step of fewer than 8 threads would have shortened the pass; both parts
  kept the same settings.

Window rounds
-------------

The rounds' first and last flat measurements, from the published insertion, with a window of
15 ps. The stock top's round ran in part 1 (``build/make_signoff_part1/window-top.log`` of the
pass):

::

    clock_window SS: figure 509.6 ps, 1062 port registers on 45 leaves, -17.7 to 4.2 ps, 102 outside 15 ps
    clock_window FF: figure 338.6 ps, 1062 port registers on 45 leaves, -6.8 to 15.4 ps, 1 outside 15 ps
    clock_window: 16 leaves moved, 0 left, 16 swaps in all
    clock_window: 1 leaves moved, 0 left, 17 swaps in all
    clock_window SS: figure 509.7 ps, 1062 port registers on 45 leaves, -12.6 to 2.9 ps, 0 outside 15 ps
    clock_window FF: figure 338.7 ps, 1062 port registers on 45 leaves, -5.4 to 13.6 ps, 0 outside 15 ps
    clock_window: left clkbuf_leaf_129_clk_spine_regs (1 port registers, SS -2.3 to -2.3 ps, FF +13.6 to +13.6 ps): at the fast end of its ladder

The spread before the round is the same as in the pass at 6756ef1 (102 outside at SS, 1 at FF).

The kit-update top's round ran in part 2, in ``eco-kit-top`` after the ECO's route. Before it,
two delay buffers were removed from leaves 129 and 26. Its first and last measurements:

::

    clock_window SS: figure 522.8 ps, 1062 port registers on 45 leaves, -15.9 to 4.8 ps, 10 outside 15 ps
    clock_window FF: figure 348.0 ps, 1062 port registers on 45 leaves, -3.8 to 13.9 ps, 0 outside 15 ps
    clock_window SS: figure 522.8 ps, 1062 port registers on 45 leaves, -13.4 to 4.7 ps, 0 outside 15 ps
    clock_window FF: figure 348.0 ps, 1062 port registers on 45 leaves, -3.8 to 12.8 ps, 0 outside 15 ps
    clock_window: left clkbuf_leaf_129_clk_spine_regs (1 port registers, SS -13.4 to -13.4 ps, FF +6.7 to +6.7 ps): flavours ('L', 'SL') are not on the ladder

Four swaps on three leaves. Leaf 129 (one port register) is left inside the window.

Not run
-------

- In part 1: phase 3, every step. ``top-signoff`` and ``eco-kit-top`` had started 4 seconds
  before the stop and left no result, so part 2 ran both from the start.
- In part 2: the flow steps of phases 1 and 2 and the two partition sign-off runs, found current
  (above). ``func-bench`` ran its benches again.
- Not in the pass: ``signoff run --release`` on the four release 1.0 levels (their release runs
  are release 1.0's, at commit a0a542c), and ``signoff run --record``, since the record check
  passed on every level.

Open
----

- ``partition_hold_margin`` stays in ``signoff/pending``: this pass's partition gives +5.3 ps at
  FF, the same as the clean build's.
- The top's setup margin on the ``edge_valid`` path at SS is +2.8 ps in this pass (above).
- The bench's runs take 90 to 117 s together in this pass's sign-off runs, against the 40 s at
  which the sign-off command notes that gate-level simulation and mutants slow down.
- The window is met by a round after routing, not by the tree.
- The stage copies ``error[2]``'s reset mux rather than reusing the existing one.
- At the defaults, the sign-off runs beside the chain at 3 jobs set the pass's length (above).
