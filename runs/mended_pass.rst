Pass of the mended RTL from an empty build folder
=================================================

The build folder of the pass begun at 3b22ab0 did not survive the change of machine, so
``make signoff`` runs again from an empty folder (``/var/cache/voxelizer-r13``,
``SIGNOFF_SIDE_JOBS=4``, the other thread counts at their defaults). It was begun at commit
b040156. Before any step that reads them had started, the checkout was moved to commit 5c40845,
whose changes to ``flow/kit/kit.mk``, ``flow/lib/eco_port_hold.tcl``, ``flow/lib/eco_ss_hold.tcl``,
``scripts/premend.mk`` and ``scripts/premend_bench.sh`` are in comments and one printed message
only. The steps therefore ran with the scripts of the head, whose ``scripts/make_signoff.sh``
differs from b040156's in comments alone.

The pass from an empty folder takes about 10.5 hours on this machine, more than one working
session, so it is taken up on the same folder by the next ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Step
     - Time
     - Result
   * - ``finish-partition``
     - 57.0 min
     - exit 0
   * - ``eco-hold-partition``
     - 20.2 min
     - exit 0. The partition's ``6_final.gds`` is equal byte for byte to that of releases 1.0 and
       1.1 and of the later passes (SHA-256 e24be0493d389f02...).
   * - ``views-partition``
     - 1.0 min
     - exit 0
   * - ``premend-bench`` (4 jobs)
     - 21.1 min
     - ``PREMEND BENCH PASS``: ``rejectreset`` and ``rejectread`` pass on ``rtl/`` and fail on the
       pre-mend copy and on its synthesis (``ERROR read 00000000, expected 00000001``), where the
       nine other runs pass
   * - ``partition-signoff`` (4 jobs)
     - 55.6 min
     - SIGNOFF PASS, 29 checks: setup +10.678 ps at SS, hold +5.303 ps at FF, 42.656 mW, the
       figures of the pass at 748eb12
   * - ``kit-partition`` (kit update, partition ECO and its views)
     - 33.0 min
     - exit 0
   * - ``partition-eco-signoff`` (4 jobs)
     - 62.2 min
     - SIGNOFF PASS, 30 checks: setup +10.829 ps at SS, hold +10.033 ps at FF, 42.708 mW, the
       figures of the pass at 748eb12
   * - ``finish-top`` (8 threads)
     - 94.5 min
     - exit 0, synthesis to GDS of the stock top
   * - ``eco-top``
     - 56.3 min
     - exit 0: no reset-port path within 10 ps of hold, no register clock pin over 50 ps of slew at
       FF, 0 delay cells, detailed route 0 faults
   * - ``window-top``
     - 29.1 min
     - exit 0. The first measurement had 28 port registers outside the window at SS (-15.8 to
       +16.0 ps from 500.0 ps) and 53 at FF (-7.0 to +17.6 ps from 329.8 ps); after 21 flavour
       swaps 0 at SS (-12.5 to +9.9 ps) and 9 at FF (-4.2 to +16.0 ps), with 5 leaves left at the
       fast end of their ladder. These are the figures of the window round of the pass at 748eb12
       (runs table, Port registers' window before each round), which the clock round then took to 0
       and 0 in the pass begun at 3b22ab0.

Not run
-------

The pass was stopped five minutes into ``round-top``, while that step extracted the window
round's output, to land before the session's end. The top's ``6_final.odb`` is still the window
round's output (its digest is the third in the window round's record), so the next ``make
signoff`` on this build folder takes up at ``round-top``. ``round-top``, ``porthold-top``,
``top-signoff``, ``own-checks``, ``handoff``, ``eco-kit-top``, ``porthold-kit-top``,
``top-eco-signoff``, ``own-checks-eco`` and ``handoff-eco`` have not run in this pass, so neither
top level of the current layout has a sign-off verdict, own checks or hand-off views from it, and
no release is declared.

Time
----

Phase 1 took 1 h 18 min, and the pass reached the end of ``window-top`` after 4 h 18 min. At the
times of the pass begun at 3b22ab0, the steps left along the longest chain take about 83 min
(``round-top``), 78 min (``porthold-top``), 81 min (``eco-kit-top``), 42 min
(``porthold-kit-top``), an hour or more (``top-eco-signoff`` at 8 jobs) and 43 min
(``own-checks-eco``), about 6.5 hours, with the stock top's sign-off run, own checks and hand-off
beside them. That is more than one working session, so the pass needs its build folder to
survive into two more sessions. From an empty folder the pass takes about 10.5 hours, and a new
build folder starts it again from the partition.
