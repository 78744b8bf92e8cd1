Top functional ECO, release 1.1
===============================

Release 1.1 adds the reserved-bit flag (``ERROR[2]``, Interface specification, Reserved-bit flag)
to the routed, filled database of the kit-update ECO top, the database a tape-out would take. The
partitions keep their kit-update ECO views. The base layers hold no spare cells, so every new
cell is placed on removed fill and this is an all-layer ECO.

The RTL change is ``eco/rtl.patch``, laid with the bench and model patches over a copy of the
release 1.0 tree under ``build/func_eco/src`` (``make -f eco/eco.mk func-eco-sources``). The stock
synthesis script turns that copy into ``func_synth/1_2_yosys.v`` (``func-eco-synth``, 2 minutes),
which differs from the stock netlist by two flops and 77 cells, every stock flop keeping its name
but four unnamed ones in the transform unit. That netlist is the ECO level's equivalence reference
and a netlist of its gate-level bench.

Stage
-----

``make -f flow/func_eco.mk func-eco-top`` at eight threads, on the updated kit:

- The fan-in cones of the three registers whose next state changes (the edge flop
  ``reserved_seen``, ``error[2]`` and ``core_rdata[2]``) are read from the patched netlist: 47
  gates and 45 leaves. Each leaf is taken on the database's net of the same register, port or
  macro pin. A patched gate that the database already has on the same nets is reused (8), the
  rest are copied (34), and the two gates of the old ``core_rdata[2]`` cone left without loads are
  removed. Yosys proves the three cones in the database equal to the patched netlist's before
  anything is placed.
- Every port that the new logic reads gets an input buffer of its own (BUFx4f, the stock port
  buffer cell), so no port meets logic directly and ``edge_valid``'s own buffer, which drives the
  edge input, takes no new load.
- Each new cell is placed on the free run of fill nearest the mean of its fan-in, the OR tree at
  the ``edge_data[255:245]`` pins, the edge flop beside ``head_record[234]`` and ``error[2]``
  beside ``error[1]``. Every existing instance keeps its place. The fill under the new cells (57
  cells, decap fill among them) is removed, and the gaps are filled again after routing (104
  cells).
- The edge flop is clocked from the leaf of its neighbouring edge input register
  (``clknet_leaf_28_clk_spine_regs``), and ``error[2]`` from the leaf of ``error[1]``. Each new
  flop goes into the ``clk`` chain ahead of the nearest scan flop on its leaf, so chains 64 and 81
  grow from 353 to 354 flops.
- One HB4xp67 ahead of the edge flop's D gives it 23.0 ps of hold at FF on estimated wires. Two
  new cells were sized up for slew (the edge flop to SDFHx2, one inverter to INVx2).
- The router takes the wires off the 100 nets whose pins changed and routes them again: 0
  violations after detailed route, 103 nets rerouted, one of them (``_14554_``, beside
  ``error[2]``) moved by the router while clearing a fault.

::

    func_eco: 48 cells created, 8 patched gates found in the database
    func_eco: 2 dead gates removed
    func_eco: 57 fill cells removed under the new cells
    func_eco: the database's cones of 3 registers equal the patched netlist's
    func_eco: before the route (wires estimated): through the new cells, setup 55.1 ps at SS, hold 20.6 ps at FF
    eco: wires of 100 nets destroyed
    eco: detailed route left 0 faults
    func_eco: 103 nets rerouted, 102 of them with new pins, 1 others
    func_eco: outline, 792 pins and the macros unchanged
    PASS func_eco diff: 49 added, 0 resized, 2 removed, 57 fill cells removed; outline, 792 pins and macros unchanged

Added against the kit-update top (``build/func_eco/eco/cells_added.txt``, checked by
``func-eco-diff``):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - SDFHx2, SDFHx1 (LVT)
     - 2
     - ``reserved_seen`` and ``error[2]``
   * - BUFx4f (LVT)
     - 14
     - input buffers of the eleven reserved bits, ``edge_valid``, ``rst_n`` and ``test_mode``
   * - OR5, OR4, OR3
     - 3
     - the 11-input OR
   * - other logic
     - 29
     - accept, the set and clear of ``error[2]``, its reset, the address decode and the new
       ``core_rdata[2]`` cone
   * - HB4xp67
     - 1
     - hold ahead of the edge flop

Removed: ``_44175_`` (AO221x1) and ``_44174_`` (AND5x1). No existing cell was resized or moved.

Timing through the ECO, one sta session a corner and a mode on the final extraction with the
updated rules (``build/func_eco/eco/timing.txt``):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - New cells, setup and hold (ps)
     - Whole top before, setup and hold (ps)
     - Whole top after, setup and hold (ps)
   * - SS, func
     - 128.5, 51.5
     - 7.0, 26.6
     - 3.6, 25.4
   * - FF, func
     - 297.0, 15.7
     - 177.0, 8.3
     - 176.1, 10.3
   * - SS, shift
     - 6171.4, 51.5
     - 697.7, 26.5
     - 675.3, 26.7
   * - FF, shift
     - 6568.0, 16.0
     - 799.5, 8.3
     - 792.3, 10.3

No net of the 210 checked is over a slew, capacitance or fanout limit. The top's setup at SS
falls from 7.0 to 3.6 ps on the ``edge_valid`` path into the edge input, whose port net now drives
a second buffer.

First sign-off run
------------------

The first database of the stage, which fed the new logic from the raw ports, went through the
sign-off command at commit f501dda. Every check that finished passed (equivalence 6 of 6, LVS, gate-level
simulation 18 of 18, bench, timing, IR drop) but two:

- ``electrical`` failed ``port_buffers``: ``edge_data[245]`` to ``[255]`` and ``edge_valid``
  met logic with no buffer between. The stage now buffers every port that it reads.
- ``frozen`` failed because ``except`` named ``FILLER_*``, which matched no change: the placement
  item does not count fill. Only the two removed gates stay under ``except``.

That run was stopped before DRC and the mutants, and the stage was run again at commit 6b98289
(with ``FUNC_ECO_VARIANT=func_eco2`` and ``FUNC_ECO_WORK=build/func_eco/eco2``, so that the
running sign-off kept its database, and then moved into place). Its settings file names that
variant, so ``make signoff`` runs the stage again on the next build.

Sign-off
--------

``signoff run signoff/voxelizer_func_eco.toml --record`` on the stage's database, at eight
threads: **SIGNOFF PASS**, 30 checks, in 53 minutes. The level includes the same locked limits
as ``voxelizer``, reads the updated kit's corners, runs the patched bench (nine runs, three of
them new) and compares the layout with the patched synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit-update top
     - Release 1.1
   * - Setup at SS
     - +6.2 ps
     - +3.5 ps
   * - Hold at FF, at SS
     - +8.3 ps, +26.6 ps
     - +10.3 ps, +25.4 ps
   * - Placed cells
     - 41,666
     - 41,713
   * - IR drop, VDD and VSS
     - 1.15%, 1.21%
     - 1.15%, 1.21%
   * - Power at TT
     - 214.9 mW
     - 214.9 mW
   * - Clock slew at TT, skew
     - 48.9 ps, 42.0 ps
     - 48.9 ps, 42.2 ps
   * - Mutants caught, all and control
     - 96.7%, 85%
     - 96.7%, 85%

Equivalence (6 of 6), LVS, gate-level simulation of every run on the patched synthesis and the
final netlist (18 of 18), DRC (0 violations) and the frozen ports, pins, pin order, outline and
placement all pass. ``make own-checks-func-eco`` passes: flat setup +21.5 ps at SS and hold
+10.1 ps at FF, published insertion 524.7 ps at SS and 349.5 ps at FF with all 1,063 stream port
registers inside the 15 ps window (the new edge flop among them), insertion 574.3 ps and skew
46.2 ps at SS, scan flush of all 84 chains (23,974 flops), the chains against the stock stitch,
SLVT share, utilization, banned cells, the four-state reset simulation on the patched RTL, and the
stage's own checks with their faults. ``make handoff-func-eco`` builds the views and loads them
back; the top's Liberty gains one setup and one hold check on each of ``edge_data[255:245]``.

Release run
-----------

``signoff run signoff/voxelizer_func_eco.toml --release --out build/scratch/release_func_eco -j 4``
at commit 6756ef1, on the same database (the stage's of commit 6b98289; 6756ef1 changes only the
records): **SIGNOFF PASS** with the release bars met, 31 checks in 1 h 46 min. The record check
found each of the 17 recorded figures within its tolerance of ``runs/signoff.csv``, and the mutants
are the same draw as in the recorded run (29 of 30 caught, 17 of 20 in control logic). The
command's last line:

::

    SIGNOFF PASS voxelizer_func_eco: 31 passed; not applicable: antenna, rebuilt, faults

One pass of make signoff
------------------------

Release 1.1 needs one uninterrupted ``make signoff`` from a clean checkout. One was started on
2026-12-26 at 11:59 UTC with ``SIGNOFF_SIDE_JOBS=6``, from a fresh clone of commit 6756ef1 with
build/ linked to an empty folder, on this machine's 15 cores. It was stopped at the session's end,
with ``eco-kit-top`` and ``own-checks`` running and no step failed. The steps that had finished,
from its ``build/make_signoff/steps.tsv``:

.. list-table::
   :header-rows: 1

   * - Step
     - Exit, time
   * - ``finish-partition``
     - 0, 47.9 min
   * - ``eco-hold-partition``
     - 0, 21.7 min
   * - ``views-partition``
     - 0, 1.4 min
   * - ``partition-signoff``
     - 0, 38.8 min
   * - ``kit-partition``
     - 0, 30.9 min
   * - ``partition-eco-signoff``
     - 0, 34.3 min
   * - ``func-synth``
     - 0, 2.2 min
   * - ``func-bench``
     - 0, 37.1 min
   * - ``finish-top``
     - 0, 96.4 min
   * - ``eco-top``
     - 0, 42.2 min
   * - ``window-top``
     - 0, 41.0 min
   * - ``top-signoff``
     - 0, 76.4 min: **SIGNOFF PASS**, 30 checks, on the rebuilt stock top, with setup +6.3 ps at
       SS, hold +4.1 ps at FF and +6.9 ps at SS, IR drop 1.19%, 214.6 mW, 41,344 cells, clock
       slew 47.5 ps and DRC 0; the record check within tolerance of the released figures

The longest chain of steps (the partition, its hold ECO and views, the top, its ECO and its window
round) had taken 4 h 11 min when ``window-top`` ended. What is left of that chain took about
3 h 40 min in the clean build: ``eco-kit-top`` 82 min, ``func-eco-top`` about 45 min,
``func-eco-signoff`` 53 min, ``own-checks-func-eco`` about 30 min and the two hand-off steps about
7 min. One pass therefore takes about 7 h 50 min here, more than a working session keeps a run
going, so release 1.1 cannot be declared from a pass on this machine. The thread counts of the
flow steps stay as they are, since the release 1.0 levels repeat only at those counts.

What the pass had built, against the clean build (SHA-256 of each file; DEF written from each
database):

- The partition: every database from synthesis to ``6_final``, its GDS and its LEF and Liberty
  at three corners, equal byte for byte; the kit-update ECO's database and views equal too.
- The stock top: netlist, SDC and every database to global routing equal, the detailed route's
  DEF equal. After ``eco-top`` and ``window-top`` the netlist, the cells and their places are
  equal, and the wires of 60 of the 42,606 nets differ, clock nets among them. The ECO rounds'
  routes do not repeat exactly, so this top's figures come from the pass's own sign-off run,
  above (setup +6.3 ps against the released +5.6 ps; hold +4.1 ps as released).
- The patched synthesis equals the clean build's but for the source paths in its attributes.

Open
----

- Release 1.1 is not declared: one uninterrupted ``make signoff`` takes about 7 h 50 min on this
  machine, and none has finished (One pass of make signoff, above). A pass at commit 7f1d825 runs
  in two parts on one build folder, and its part 1 is recorded in ``runs/release_1_1.rst``.
- The database comes from the stage run under the variant name ``func_eco2`` and was moved into
  place, so the stage's done file does not match the committed settings and ``make signoff`` on
  that build runs the stage again.
- The bench's runs take 94 s together on the patched RTL (the release run's note), more than the
  40 s at which gate-level simulation and mutants slow down.
- The top's setup margin at SS is 3.5 ps, 2.7 ps less than the kit-update top's, on the
  ``edge_valid`` path whose port net now drives the new buffer.
- The stage copies the reset mux of ``error[2]`` rather than reusing it, since ``rst_n`` and
  ``test_mode`` get buffers of their own like every port it reads; the sign-off command's
  equivalence and crossings pass with the copy.
