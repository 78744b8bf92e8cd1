Release 1.1
===========

Release 1.1 is the functional ECO of the reserved-bit flag on the kit-update top
(``runs/top_func_eco.rst``). It is not declared yet. It is to be declared from one ``make
signoff`` from a clean checkout of commit 7f1d825, and that pass runs in two parts: the first
part ran on 2026-12-26 and is recorded here, and the second is to take it up at the same commit
on the same build folder. Every timing figure rests on the SRAMs' typical-only views with a 10%
derate, so it is an estimate.

How the pass is made
--------------------

- Commit 7f1d825, cloned afresh into a folder of its own, with build/ linked to the empty folder
  ``/var/cache/voxelizer-p12``. Started with ``make signoff`` at its defaults
  (``SIGNOFF_JOBS=8``, ``SIGNOFF_SIDE_JOBS=3``) at 18:08:43 UTC on 2026-12-26.
- No other flow, sign-off run or release run ran on the machine beside it.
- Part 1 ran phases 1 and 2 and the window round. It was stopped at 22:30:01 UTC, 4 seconds after
  ``window-top`` ended, while the first two steps of phase 3 were starting, so that the session could
  land. Phase 3 needs about four hours more, and a session lands within six.
- Part 2 is to start ``make signoff`` at the same commit, with the same settings, on the same
  build folder. The stage stamps (``scripts/stage_dates.py``, the flow's done files and
  ``scripts/signoff_unchanged.py``) then decide which steps are current. Part 2's record is to say
  which steps it ran and whether any input had changed.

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

Step times
----------

Against the pass at commit 6756ef1, which shared the machine with a release run at 4 jobs and
took the sign-off runs beside the chain at 6:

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

Two findings:

- On this machine the flow steps take nearly as long with nothing beside them as they did
  beside the other runs: at most 10% less. The 28 minutes of ``finish-partition`` and the
  3 h 47 min of a whole release 1.0 pass came from another machine of the same kind, and are not
  met here. Part 1 took 4 h 21 min to the end of ``window-top``.
- At 3 jobs the partition's two sign-off runs took 70.0 and 61.7 minutes. With the kit ECO
  between them, that side of phase 2 took 2 h 39 min, against 2 h 10 min for the top's flow and
  ECO. The window round waits for the partition ECO's sign-off folder, so phase 2 ended about
  29 minutes later than its top chain. At 6 jobs those runs took 38.8 and 34.3 minutes in the
  earlier pass. Phase 2 has 4 cores free once the bench has ended, so a larger
  ``SIGNOFF_SIDE_JOBS`` there would have shortened it. Part 2 keeps the same settings, so that
  both parts run alike. The tops' sign-off runs at 3 jobs have not been timed yet, so whether a
  side branch of phase 3 outlasts its chain is still to be seen.

Window round
------------

The round's first and last flat measurements (``build/make_signoff/window-top.log``), from the
published insertion, with a window of 15 ps:

::

    clock_window SS: figure 509.6 ps, 1062 port registers on 45 leaves, -17.7 to 4.2 ps, 102 outside 15 ps
    clock_window FF: figure 338.6 ps, 1062 port registers on 45 leaves, -6.8 to 15.4 ps, 1 outside 15 ps
    clock_window: 16 leaves moved, 0 left, 16 swaps in all
    clock_window: 1 leaves moved, 0 left, 17 swaps in all
    clock_window SS: figure 509.7 ps, 1062 port registers on 45 leaves, -12.6 to 2.9 ps, 0 outside 15 ps
    clock_window FF: figure 338.7 ps, 1062 port registers on 45 leaves, -5.4 to 13.6 ps, 0 outside 15 ps
    clock_window: left clkbuf_leaf_129_clk_spine_regs (1 port registers, SS -2.3 to -2.3 ps, FF +13.6 to +13.6 ps): at the fast end of its ladder

The spread before the round is the same as in the pass at 6756ef1 (102 outside at SS, 1 at FF).
Leaf 129 (one port register) ends at the fast end of its ladder, inside the window.

Not run in part 1
-----------------

Phase 3, every step: ``top-signoff``, ``own-checks``, ``handoff``, ``eco-kit-top``,
``top-eco-signoff``, ``own-checks-eco``, ``handoff-eco``, ``func-eco-top``, ``func-eco-signoff``
(the release run), ``own-checks-func-eco-db``, ``own-checks-func-eco-timing`` and
``handoff-func-eco``. ``top-signoff`` and ``eco-kit-top`` had started 4 seconds before the stop
and left no result. The sign-off folder holds no finished run, and the ECO had copied the stock
top's database as its start but written no done file, so part 2 does both again from the start. In the clean build the chain's part of it took about four
hours: ``eco-kit-top`` 82 min, ``func-eco-top`` about 45 min, the level's sign-off run 53 min (a
release run took 1 h 46 min at 4 jobs beside other work), then the timing checks and hand-off.

Open
----

- Release 1.1 is not declared until part 2 ends with 0 steps failed: SIGNOFF PASS on all five
  levels, every own check passing, and the release run on ``voxelizer_func_eco`` from this
  pass's database.
- ``partition_hold_margin`` stays in ``signoff/pending``: this pass's partition gives +5.3 ps at
  FF, the same as the clean build's.
- The bench's runs on the patched RTL take 94 s together, against the 40 s at which the release
  run notes that gate-level simulation and mutants slow down.
- The window is met by a round after routing, not by the tree.
- The top's setup margin on the ``edge_valid`` path at SS was +3.5 ps on the database of commit
  6b98289. This pass's figure comes from its release run in part 2.
- The stage copies ``error[2]``'s reset mux rather than reusing the existing one.
