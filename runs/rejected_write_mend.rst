Rejected-write mend
===================

A configuration write performed while ``busy`` is high has no effect and sets ``ERROR[0]``, and
it is acknowledged at once. The acknowledge survives a core reset, but in releases 1.0 and 1.1
``rst_n`` cleared ``ERROR``, so a reset that came before the host's next read of ``ERROR`` left a
write acknowledged, not in effect and with no sign. Both releases are withdrawn. This record holds
the mend, its tests and the layout built from it on this machine so far.

Mend
----

``register_core`` finished a rejected write at its perform edge, without the ten-cycle settle that
a landed write waits, and ``if (!rst_n) error <= '0`` then took the only record of the rejection.
Making the rejected write wait its ten cycles and repeat after a reset mends a reset inside those
cycles only: a reset after them, before the host's read of ``ERROR``, still clears the bit. We
keep the record instead:

- ``ERROR[0]`` has its own register. ``rst_n`` alone keeps it, and so does ``reg_rst_n`` alone.
- Both resets low together clear it, as at power-up. ``reg_rst_n`` gets a second reset
  synchronizer (``u_register_reset_clk``) in the ``clk`` domain for this, with the same
  ``test_mode`` bypass as the other two. At first (82b7271) it took the port. Since fb9df49 it
  takes a ``reg_clk`` flop after the register port's synchronizer (below).
- ``ERROR[1]`` and ``ERROR[2]`` still clear with ``rst_n``. A rejected write is still never
  performed again.

The same commit (82b7271) applies ``eco/rtl.patch``, so the reserved-bit flag of release 1.1 is now
part of ``rtl/``, and the bench and model patches followed (c94ed56). The top is laid out anew
from this RTL by the stock flow and the kit-update ECO, and the functional ECO is no longer built.

Tests
-----

Two bench runs follow the defect's two cases, each sweeping the reset's fall:

- ``rejectreset``: ``rst_n`` falls 6.0 to 9.5 ns after the write's ``reg_req`` (15 points), inside
  the write's first ten cycles. After release ``ERROR`` must read 1, and the next edge must show the
  old template point. ``reg_rst_n`` alone, and ``rst_n`` then ``reg_rst_n`` without overlap, must
  keep the bit.
- ``rejectread``: ``rst_n`` falls 20 to 55 ns after the write's request (15 points) while a read of
  ``ERROR`` waits, and that read must return 1. Both resets for 40 ns, and with exactly 25 ns of
  overlap (10 ns before fb9df49), must clear the bit.

``make premend-bench`` takes the mend out of a copy of ``rtl/`` (``tests/cases/premend.patch``),
synthesizes the copy with the stock top script and runs the bench on both. It ran in 843 s beside
the top's flow, at commit c2f229e on this build's partition views:

.. list-table::
   :header-rows: 1

   * - Design
     - Nine earlier runs
     - ``rejectreset``
     - ``rejectread``
   * - ``rtl/``
     - not run here
     - PASS, 4.7 s
     - PASS, 5.1 s
   * - RTL before the mend
     - PASS
     - FAIL, 3.4 s
     - FAIL, 2.7 s
   * - its synthesized netlist
     - PASS
     - FAIL, 15.6 s
     - FAIL, 14.1 s

Each failing run stops on ``ERROR read 00000000, expected 00000001``. The bench stops at 20
errors, so only the first five sweep points of each run are seen failing there.

The top's function checks on the same RTL and bench (``signoff run signoff/voxelizer.toml --only
lock,design,bench,mutants,coverage -j 4``) passed: 11 runs in 122 s, coverage 100% of lines and
branches with the five points of ``transform_unit`` left out as before, and the mutant bars met
with the four survivors of release 1.0 (top 25, 95, 98 and 101, none visible at the ports). None
of the 30 drawn mutants lands on the new logic.

Layout
------

The build folder of releases 1.0 and 1.1 did not survive the change of machine, so every level is
built again from an empty folder (``/var/cache/voxelizer-r12``), by the steps of ``make signoff``
run one at a time at their usual thread counts.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Step
     - Time
     - Result
   * - ``finish-partition``, ``eco-hold-partition``, ``views-partition`` (8 threads, checkout
       14d1663)
     - 46.7, 21.3, 1.2 min
     - The partition's RTL did not change. Its ``6_final.gds`` is equal byte for byte to that
       of releases 1.0 and 1.1 (SHA-256 e24be0493d389f02...).
   * - ``partition-signoff`` (3 jobs, checkout 14d1663)
     - 48.6 min
     - SIGNOFF PASS, 29 checks, setup +10.7 ps at SS, hold +5.3 ps at FF, 42.7 mW. The
       partition's bench reads ``rtl/top`` and the testbench, which have changed since.
   * - ``kit-partition``, ``partition-eco-signoff`` (3 jobs)
     - 24.1, 47.3 min
     - SIGNOFF PASS, 30 checks, setup +10.8 ps, hold +10.0 ps, on the same older bench.
   * - ``partition-signoff``, ``partition-eco-signoff`` again (4 jobs each, side by side,
       checkout aaea1bb)
     - 26.3, 26.0 min
     - SIGNOFF PASS, 29 and 30 checks, with the same figures. Their stamps hold at aaea1bb
       (``scripts/signoff_unchanged.py check``: 45 and 92 unchanged inputs). A run at c2f229e
       in between also passed, but the RTL changed after it.
   * - ``finish-top`` (8 threads, commit 841cf28)
     - 90.3 min
     - Synthesis to GDS from the mended RTL. After global routing the repair reached +10.7 ps of
       setup and left hold short of its margin at ``queue_count[2]`` (RSZ-0064). No overflow.
       Detailed routing ended with 0 violations.
   * - ``eco-top``
     - 22.9 min
     - No reset-port path within 10 ps of hold in shift at FF, so no cell was added. The worst
       hold in shift was -0.9 ps, on ``scan_in[81]``, before the window round.
   * - ``window-top``
     - 14.6 min
     - Did not close (below).
   * - ``eco-kit-top``
     - stopped
     - Stopped after 15 minutes, in its detailed route, because the stock top it builds on must
       change. By then its repair stood at setup -4.8 ps at SS with 3 slew faults.
   * - ``top-signoff`` (7 jobs, commit c2f229e)
     - 34.3 min
     - SIGNOFF FAIL, 26 of 30 checks passed (below).
   * - ``own-checks`` (commit c2f229e)
     - 14.7 min
     - Four-state reset and scan flush (16 and 84 chains) pass, and so do flat hold (+5.0 ps at
       FF), SLVT share, utilization and the bumps' feed points. Flat setup at SS misses by 76.7 ps
       from ``copy_address[0]`` into the NW and SW partitions' ``cfg_address``. Insertion
       625.5 ps (limit 580) and skew 112.6 ps (limit 100) at SS miss, as does the window (6
       outside at SS, 189 at FF). Each fault test rejected its bad input. The partition's
       sign-off folders were being written again beside it, and its context checks read them.
   * - ``handoff``
     - 1.2 min
     - The views were built and read back.
   * - ``premend-bench`` (3 jobs)
     - 14.1 min
     - Passed (above).

The stock top's sign-off run passed DRC, LVS, equivalence, gate-level simulation, mutants, IR
and power (214.7 mW), with hold +4.3 ps at FF. Four checks failed:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Miss
   * - slack
     - Setup in shift -2.49 ns at SS, from ``reg_rst_n`` to ``error[0]`` and one more endpoint.
       The mend's new synchronizer puts ``reg_rst_n`` on clk flops, and in test mode on
       ``error[0]``. The shift constraints timed the port 3,000 ps after ``reg_clk``, so the
       900 ps crossing bound from ``reg_clk`` to ``clk`` could not hold.
   * - electrical
     - Slew over 320 ps on four pins at SS and two or three at TT and FF. The pins are the leaf
       buffers 163 to 165 of the spine registers' tree (up to 353 ps at FF) and a hold buffer.
       The three leaves hang on ``clknet_4_2__leaf_clk_spine_regs``, whose driver at (80.1,
       133.1) um reaches 15 leaf buffers over 80 by 129 um. ``hold8070`` (HB4xp67) drives an
       inverter 38 um away (394 ps at SS).
   * - clocks
     - Port skew 80.6 ps at SS against 45.5 ps, with 7 of 1,096 port registers over at SS and 9
       at TT and FF. The worst is ``edge_count[27]``, the head of chain 64. The others are
       ``queue_count[1,2,4,5,6,7]`` and the chain ends ``matrix[1][2]`` and ``matrix[1][13]``.
       ``queue_count[1,2,4,5]`` hang on leaf 163. Their setup from ``edge_valid`` is +1.4 to
       +27 ps at SS with that late clock, so moving them to an earlier leaf would break setup.
   * - record
     - Setup, and 346 excepted endpoints against 340 in ``runs/signoff.csv``. The design has
       changed, so the record is renewed once the level passes.

The window round shows the same late leaves:

.. list-table::
   :header-rows: 1

   * - Round
     - Before, outside at SS
     - Before, outside at FF
     - After, outside at SS and FF
   * - Releases 1.0 and 1.1, stock top (``runs/runs.rst``)
     - 102 (-17.7 to +4.2 ps)
     - 1 (-6.8 to +15.4 ps)
     - 0 and 0, 17 swaps
   * - This build, stock top
     - 344 (-24.3 to +84.6 ps)
     - 192 (-11.7 to +99.2 ps)
     - 6 (-14.8 to +66.1 ps) and 189 (-7.7 to +91.9 ps), 38 swaps, 8 leaves left

The shift miss has no answer in the constraints. Three drafts were run on this same layout
(``signoff run signoff/voxelizer.toml --only parasitics,slack,constrained,exceptions,sdc``), and
each met slack but was refused:

- A 3,900 ps bound from ``reg_rst_n`` to ``clk`` broke the SDC's 900 ps limit on a bound.
- A ``clk`` delay on the port, with the other clock's path cut, left the crossing without a
  bound.
- Driving the port with the ``reg_clk`` edge (0 ps) broke the rule that a shift input is at
  least 3 ns outside.

The shift constraints therefore stay as they were, and the RTL changes instead (commit
fb9df49). The ``clk`` domain's copy now starts at a ``reg_clk`` flop (``register_rst_held_n``)
after the register port's synchronizer, so the crossing starts at a flop under the 900 ps bound,
and test mode still controls it through scan. The copy then follows the port by up to 24 ns, so
the interface specification asks for 25 ns of overlap, and ``rejectread`` checks 25 ns.
``rejectreset`` also checks that a core reset 25 ns after ``reg_rst_n`` keeps the flag. On that
commit's tree:

- ``signoff run signoff/voxelizer.toml --only lock,design,bench``: the eleven runs pass, 55 s in
  all. The four-state reset simulation (``scripts/fourstate.sh``) passes. A scratch copy with
  four more ``reg_clk`` flops ahead of the copy fails both changed checks.
- ``signoff run signoff/voxelizer.toml --only lock,design,crossings`` on this build's partition
  views: the crossings pass (6 of 6), with the reset entry's reason naming the new path. A draft
  that listed ``register_rst_held_n`` under the synchroniser and shift entries was refused,
  because the reset entry already takes it.
- ``make premend-bench`` with ``tests/cases/premend.patch`` made again for the new copy (its
  result is release 1.1's RTL, compared file by file): PREMEND BENCH PASS in 658 s. Both new runs
  fail on the RTL before the mend and on its netlist (``ERROR read 00000000, expected
  00000001``), the other nine pass there, and both pass on ``rtl/``.

The change is not laid out. Its timing in shift rests on the path from the flop, which no run has
timed yet.

The slew and skew misses come from the spine registers' tree as routed. With estimated wires the
tree's balancing put the spine registers at 545.7 to 591.2 ps, mean 558.8 ps, with 467 delay
buffers (``4_1_cts.log``). After routing, the far leaves of ``clknet_4_2__leaf`` are slow and up to
84 ps late at SS. The next run must mend it at the tree, so that the far leaves of
``clknet_4_2__leaf`` get a branch of their own, and close ``edge_valid`` to ``queue_count``
without a late clock. The chain heads and ends on late leaves need ``ECO_SKEW_REGS`` or a stitch
that avoids them. The kit-update ECO, the release run, the own checks on the ECO levels and the
hand-off of the release level follow on the mended stock top.

Not run
-------

- The sign-off of ``voxelizer_eco`` with ``--release``, ``own-checks-eco`` and ``handoff-eco``.
  The kit-update top was not built.
- ``make signoff`` as one pass. The steps above ran one at a time from scripts outside the tree,
  at the pass's thread counts, in checkouts of the commits named.
- The top's functional coverage and mutants on the netlist. The sign-off run's mutants are on the
  RTL, as always.
