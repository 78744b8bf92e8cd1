Voxelizer verification
======================

The voxelizer is verified at its top level by one self-checking testbench, ``tb/voxelizer_tb.sv``,
against a bit-exact reference model, ``model/voxelizer_model.py``. We wrote both from the interface
specification, the plan and the design review. The stimulus added later for surviving mutants
and for unreached lines was chosen after reading what each mutant changes in the RTL and what the
coverage report lists, but every expected result still comes from the model alone. The bench drives only the
ports of ``voxelizer``. It has no hierarchical reference, bind, DPI or parameter override and writes
no file, so the same runs serve the RTL and both netlists.

Reference model
---------------

The model follows the Computation section of the interface specification step by step:

- pose interpolation with the signed 16-bit difference and f_k = k * round(65536 / (P - 1)), the
  last pose taking the end angles exactly and a one-pose edge the start angles
- the sine lookup from the loaded table, with the ones' complement mirror in quadrants 1 and 3, the
  six-bit linear step and the clamp at 0x7FFF
- the transform chain T_b = (T_(b-1) x Rz(q_(b-1))) x L_b, rounding and saturating after each of the
  two products
- the point transform with its floor, the bounds check on all three axes and the valid bit
- the row mapping and the beat layout of the result stream
- the reserved-bit flag of each record, whose voxels, set count and tag must be those of the same
  record with bits [255:245] zero

It works from the same words that the bench writes through the register port (sine table, link
words, template points), so a fault in the register path shows as a result mismatch. It checks a few
fixed values on start, among them sin(0x4000) = cos(0) = 0x7FFF and sin(0xC000) = -0x7FFF.

Cases
-----

``python3 model/voxelizer_model.py`` writes every file in ``tests/cases`` from a fixed seed. Every
file says so in its first line. Each run has its own edge list, its expected beats and the set count
of each result, except that the three flag runs share the ``reserved`` cases and the two
rejected-write runs the ``rejected`` cases. The edge tag carries the slot of the expected result in
its low byte, so one expected result can serve several copies of an edge.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Links
     - Templates
   * - ``arm``
     - A base and seven links of 90 degrees of twist, each link the length of the body before it
     - Surface cells of four boxes and four cylinders at half-voxel pitch, 496 to 512 points a body,
       in row order of the body frame
   * - ``storm``
     - Identity rotations on a base at (32, 32, 0), so each body turns about the grid's vertical axis
       by the sum of the angles before it. Link 1 lowers body 1 by 8 voxels and link 2 lifts the
       chain back, so only body 1 has a negative z translation.
     - Bodies made for the hazards (below), with unused points invalid
   * - ``lanes``
     - As ``storm``
     - As ``storm``, with bodies 5 and 7 replaced (below). The bench writes only the words that
       differ.
   * - ``tail``
     - As ``storm``
     - As ``lanes``, with the last eight points of bodies 3, 5 and 7 set to nothing, four of them
       invalid and four on voxel x = 64
   * - ``queue``
     - As ``storm``
     - As ``tail``, with body 1 replaced (below)

The storm bodies are:

.. list-table::
   :header-rows: 1

   * - Body
     - Content
   * - 0, 1
     - x-aligned plates of 32 x 2 x 8 voxels, 32 sets in a row on one lane. Body 1 is lifted by
       8 voxels in its template against its link, so it lands on the grid.
   * - 2
     - Runs of 2, 3 and 16 sets to one of four rows of one bank, with 0 to 7 idle points between
       runs, so the runs meet the bank in every read-slot phase
   * - 3
     - 512 sets to 16 rows of one bank, a different row every set
   * - 4, 6
     - The same 8 rows, 64 sets each, from two source partitions at once
   * - 5
     - Points on voxels -1, 0, 63 and 64 of every axis, far points, and invalid points inside the grid
   * - 7
     - Random points, then 256 invalid points that the reset runs use as write probes
   * - 5, 7 in ``lanes``
     - 512 sets each to the same 16 rows of NE bank 3, a different row every set. Body 5 comes from
       NW and body 7 from NE on its own lane, so the NE lane buffer fills behind a full queue.
   * - 1 in ``queue``
     - One set every eighth point from SW to the rows of body 3 in SE bank 2, at x = 32 and above,
       each to the row that body 3 has just put in the youngest queue entry

The arm edges of the workload are drawn so that at least 99.5% of the valid points of every pose
land on the grid, which leaves the end-to-end ceiling of 4P/(P + 1) in reach. The ``config`` run
adds an edge with the arm partly off the grid and one that turns the short way across zero.
Its edge at slot 11 has 8 poses, and at pose 3 every joint has d_j * f_k mod 2^16 within 64 of the
next step, so the floor of the interpolation must be exact. Of 60 such edges the model keeps the one
in which one LSB more on those angles changes the most voxels. The 22 edges after it take every pose
count from 9 to 31 that no other edge uses. For each count the model keeps, of six arm edges, the one
in which one LSB more in round(65536 / (P - 1)) changes the most voxels.

The ``queue`` edge is the test of the bank model's ``bank_full_admits`` counterexample, in which a
full queue takes a set while its head waits for the port. Body 3 keeps the SE bank 2 queue full with
entries of different rows, and the bank reads two rows and then writes them. In the first write
cycle the lane head of body 3 holds a new row, and in the second a set of body 1 arrives for the row
of the youngest entry. The queue must refuse both until its head issues, and both voxels must be in
the result. The arrival phase rests on the timing of the set path in the RTL, which the bench cannot
see, so we checked it once with a probe on the queue and engine state in a copy of the bench. All 60
sets of body 1 met a full queue in the second write cycle after a refused new row, and all 120
refused sets were taken later. No other edge of the run gives that pair. A change to the set path's
timing needs the check again. With the room check removed from a copy of the RTL, the queue overflow
assertion stops the run in this edge, and when the assertion is ignored the result check fails in
it.

The ``reserved`` cases use the storm configuration and hold one slot for each record:

- slots 0 to 12, one-pose edges with bit 245 + i set alone for slot i, then all eleven bits
  set, then none
- slot 13, an edge at rest with bit 250 set, for the sweeps
- slot 14, a clean two-pose edge, as traffic ahead of a reset
- slot 15, a one-pose edge with bits 245 and 255 set, for the resets

The model asserts that every slot gives the same voxels, set count and tag as its record with the
reserved bits zero, and it writes ``reserved_flags.hex`` with ``ERROR[2]`` after each slot's record.

The ``rejected`` cases, which both rejected-write runs use, also take the storm configuration. Slot
0 is a three-pose edge that keeps the block busy while ``TEMPLATE[0][0]`` is written, and slot 1 a
one-pose check edge. The model draws the written point (``rejected_point.hex``) so that it would
set a voxel that the check edge leaves clear with the old template. A write that took effect
therefore shows as a result mismatch in the check edge.

Testbench
---------

Every run checks the following throughout:

- Every result beat against the model, with ``result_tag`` of the oldest accepted edge and
  ``result_last`` on beat 1,023 only. A beat must hold its value while ``result_ready`` is low.
- No beat appears without an accepted edge, and every run ends with no edge outstanding.
- The four-phase protocol of the register port: ``reg_ack`` rises only for a high request and not
  before the third ``reg_clk`` edge of it, stays high until the request falls, and keeps
  ``reg_rdata`` stable.
- Every register read against the register map, with ``STATUS``, ``ERROR`` and ``EDGE_COUNT``
  judged against the bench's own count of accepted and finished edges at the request and at the
  acknowledge.
- During a reset, from edge R+1 on, ``edge_ready`` and ``result_valid`` (or ``reg_ack`` and
  ``reg_rdata``) are low, and no record or beat is taken. Edge R is counted as in the interface
  specification, so with ``test_mode`` high it is the first edge after the port falls.
- After ``rst_n`` is released, ``edge_ready`` stays low for at least 256 cycles, the least a bank
  needs to clear its rows.

The host shares ``reg_rst_n`` with the register port, so it drops its request when that reset is
asserted. In the reset runs it keeps the request up for six ``reg_clk`` cycles after the
acknowledge, so that a core reset can land while ``reg_ack`` is high. Every run starts with both resets low for exactly 40 ns. A watchdog ends a run after 3 ms
of simulated time, and a run stops at its 20th error.

The bench keeps the expected value of each ``ERROR`` bit, which a write of 1 clears:

- Bit 0 is set by a configuration write performed while busy. Either reset alone leaves it set,
  and it clears only when both resets are low together for the overlap that the interface
  specification gives (Resets).
- Bit 1 is set by an unmapped access and cleared by a core reset.
- Bit 2 is set by a record with a reserved bit when the record is taken, and cleared by a core
  reset. A read during which such a record is taken may return either value, and so may every
  read after a clear of bit 2 during which one is taken, until the next clear.

The probes give the register resets something to count. A probe write sets one template point of
body 7 to its own voxel, which is clear in the result of the probe check edge. At the end of a reset
run the bench sends that edge and requires the voxel of every write that must have been performed,
accepts either value for a write whose outcome the specification leaves open, and requires every
other voxel to match the model.

Runs
----

The top's design list (``design.json``) names all eleven runs below. The partition's
(``designs/voxel_partition.json``) names the first six, so the flag and rejected-write runs are run
at the top levels only.

.. list-table::
   :header-rows: 1
   :widths: 16 48 14 22

   * - Plusargs
     - Content
     - Review cases
     - Resets
   * - ``+test=workload``
     - Six 32-pose arm edges back to back, then six 8-pose edges. Prints the figures below.
     - R4, R6
     - both at 40 ns
   * - ``+test=config``
     - Register map, unmapped addresses, W1C of ``ERROR``, writes to read-only registers. One
       pose, two poses, 32 poses, the arm off the grid, angle wrap. Configuration writes to a
       template, the sine table and a link while busy, ``ERROR`` cleared while busy, ``STATUS`` read
       throughout. Six edges with ``edge_valid`` low half the time and ``result_ready`` low 30% of
       the time. The interpolation floor edge. Every other pose count, in two batches.
     - R6
     - both at 40 ns
   * - ``+test=rowstorm``
     - Storm bodies at rest (R1 runs, bank storm, same-row storm, bounds). An 8-pose edge with the
       plates at rest and the other bodies turned, which must finish within 1,178 cycles a pose
       plus 2,024. Quadrant boundaries at 0, 0x4000, 0x8000, 0xC000 and one step either side.
       ``result_ready`` low for 1,000 cycles at beats 0, 1 and 1,023, then 30% at random, each on
       the storm bodies' unequal loads, then an edge that shows the grid empty. ``result_ready``
       low for 1,000 cycles at beat 1,022 with the next edge queued, so that beat 1,023 waits in the
       output buffer while the next edge starts. The ``lanes`` edge at rest, then the ``tail``
       edge at rest, whose last points set nothing while three partitions still hold sets for a
       full bank. Then the ``queue`` edge at rest, with sets offered to a full queue in both
       write cycles of a read pair. Last, five paced edges, each timed from acceptance to its last
       beat against one point a cycle a source, one set a cycle a lane and one row every two
       cycles a bank, plus 2,024 cycles: every source on its own lane (``stream``), SW holding SW
       bank 2 while SE waits for it (``starve``), four sources into SW bank 1 (``rotate``) and into
       SW bank 0 (``rotate0``), which must take exactly the same cycles, and SW bank 3 near its row
       rate (``reissue``). Then the 33 mirrored edges (Mutants), in groups whose edges must take
       exactly the same cycles.
     - R1, R2, R3, R4, R5
     - both at 40 ns
   * - ``+test=edgereset``
     - ``rst_n`` 0.3 ns before each of 24 clock edges after ``edge_valid`` rises, with
       ``edge_valid`` held high. A full queue, then ``rst_n`` in the middle of a drain. ``rst_n`` at
       every ``clk`` cycle of a read of ``ID`` and of a probe write. A read or probe write in the
       first ``reg_clk`` cycle after ``rst_n`` ends, at six release phases.
     - R7, R8
     - ``rst_n`` alone at 40 ns, mid-traffic, in each cycle of a transfer, first access after
   * - ``+test=regreset``
     - ``reg_rst_n`` during a ``STATUS`` read while results flow, which must carry on untouched.
       ``reg_rst_n`` at every ``clk`` cycle of a read and of a probe write, each followed at once
       by a read or a probe write. A probe write waiting on a core reset, and one waiting on the
       grid clear, each cancelled by ``reg_rst_n``, followed by a new request.
     - R7
     - ``reg_rst_n`` alone at 40 ns, mid-traffic, in each cycle of a transfer, first access after,
       old waiting write
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - Random start state. Both resets during a read while results flow, once as usual and once with
       ``test_mode`` high. Both resets at every ``clk`` cycle of a probe write, each followed by a
       read of ``ID``.
     - R7
     - both at 40 ns from a random state, mid-traffic, in each cycle of a transfer
   * - ``+test=reserved``
     - Each record of slots 0 to 12 with no register access from 50 cycles before it is taken to 50
       cycles after its last beat, then ``ERROR`` against the model's flag. The same record with
       the reserved bits zero follows, which must give the same beats and tag and leave the bit
       clear. Then the bit through two clean records, a clear of bits 0 and 1 and an unmapped read,
       which must leave it set, and a clear of bit 2. Last, one flagged record between two clean
       ones, back to back, with ``ERROR`` read throughout.
     - F2
     - both at 40 ns
   * - ``+test=flagsweep``
     - A clear of ``ERROR[2]`` against the record of slot 13 at nine offsets, and a read against
       it at the same offsets (Sweeps, below).
     - F2
     - both at 40 ns
   * - ``+test=flagreset``
     - A core reset while the flagged record waits behind two traffic edges, with ``ERROR`` read
       in the first ``reg_clk`` cycle after release, and the bit set again by a record after
       the grid clear. Then five resets with ``rst_n`` falling 0.3 ns before edge R-2, each with the
       flagged record offered for one cycle alone at one of the edges R-2 to R+2. The first access
       after release is in turn a clear, which must return 0, or a read. While each of those
       clears waits for the grid clear, the flagged record is offered for one cycle with
       ``edge_ready`` low, and it must not set the bit. A read raised in the middle of a reset.
       ``reg_rst_n`` after a flagged record and in the cycles where its set lands, which must
       leave the bit set.
     - none
     - ``rst_n`` alone at 40 ns around an accepted record, first access after; ``reg_rst_n``
       alone at 40 ns
   * - ``+test=rejectreset``
     - A write to ``TEMPLATE[0][0]`` 50 cycles after the three-pose edge is taken, so that it is
       rejected, with ``rst_n`` falling 6.0 to 9.5 ns after ``reg_req`` rises, in steps of 0.25 ns
       (15 points). At each point, after the grid clear, ``ERROR`` must read 1 and a write of 1
       must clear it, and the check edge must match the model with the old template. Then
       ``reg_rst_n`` alone while busy, ``rst_n`` followed by ``reg_rst_n`` 20 ns after its
       release, and ``reg_rst_n`` followed by ``rst_n`` 25 ns after its release, each of which must
       leave ``ERROR[0]`` set.
     - S4, R7
     - ``rst_n`` alone at 40 ns just after a write is performed; ``reg_rst_n`` alone at 40 ns;
       both in turn without overlap, in either order
   * - ``+test=rejectread``
     - The same rejected write with ``rst_n`` falling 20 to 55 ns after ``reg_req`` rises, in
       steps of 2.5 ns (15 points). ``ERROR`` is read as soon as the write's transfer ends and
       must read 1, and again after release. One check edge follows. Then a rejected write before
       both resets held for 40 ns, and another before both resets with exactly 25 ns of overlap,
       each of which must clear ``ERROR[0]``.
     - S4, R7
     - ``rst_n`` alone at 40 ns with a read waiting; both at 40 ns, together and overlapping by
       25 ns

R2 has no check of its own at the top, because the single-port schedule and the set path are inside
the partition. The storm edges drive every bank at its limit, and a broken schedule shows as a lost
or stale row.

Run times on the RTL and bench of commit c94ed56, from
``signoff run signoff/voxelizer.toml --only design,bench -j 4``:

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
   * - ``workload``
     - 10.7
   * - ``config``
     - 17.8
   * - ``rowstorm``
     - 33.6
   * - ``edgereset``
     - 8.3
   * - ``regreset``
     - 6.2
   * - ``resets``
     - 6.7
   * - ``reserved``
     - 7.9
   * - ``flagsweep``
     - 7.2
   * - ``flagreset``
     - 7.0
   * - ``rejectreset``
     - 6.8
   * - ``rejectread``
     - 6.8
   * - All eleven
     - 118

The total is well past the 40 s beyond which the sign-off command notes that gate-level simulation
and mutants slow down.

Figures
-------

The workload run prints ``FIGURE sets_per_cycle`` over the 32-pose edges, counted from the first
edge accepted to the last result beat, with sets taken as the valid, on-grid point transforms of all
poses. It also prints ``FIGURE flow_sets_per_cycle`` over the same edges with the drain beats taken
out, ``FIGURE sets_per_cycle_8pose`` end to end on the 8-pose edges, and ``FIGURE cycles``. The bench
checks the data of every beat but does not hold the figure to its goal.

Coverage
--------

The sign-off coverage check counts the lines and branches of the RTL reached by the runs that a
level's configuration names (Runs). It is part of each level's sign-off run, and it can be run
alone:

.. code-block:: sh

   signoff run signoff/voxelizer.toml --only coverage --out build/signoff/cov.voxelizer -j 2
   signoff run signoff/voxel_partition.toml --only coverage --out build/signoff/cov.voxel_partition -j 2

.. list-table::
   :header-rows: 1

   * - Level
     - Runs counted
     - Lines
     - Branches
     - Run
   * - ``voxelizer``
     - The eleven runs
     - 100%
     - 100%
     - ``voxelizer`` sign-off run in ``make signoff`` at 45228a3
   * - ``voxel_partition``
     - The first six runs, on the SW partition
     - 100%
     - 100%
     - ``voxel_partition`` sign-off run in ``make signoff`` at 748eb12

The bar is 90% of each. The pose count sweep of the ``config`` run, the ``tail`` edge of the
``rowstorm`` run and the test-mode reset of the ``resets`` run are there for lines that the other
runs do not reach.

One exclusion stands in the top's configuration. The ``WAIT`` state of ``transform_unit`` and the
branch into it are left out, since the chain never has to wait for a sine and cosine pair. The sine
lookup presents the next pair 9 cycles after the chain takes one, and the chain asks for it 12
cycles after the take. The angle bank holds every joint of the pose by then, and sine table writes
are taken only while the block is idle, so nothing can delay the lookup. No run reaches the state.
In the top's sign-off run above it takes five points out of the count.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic at each
level. At the partition level the mutated ``voxel_partition`` stands in for all four partitions
of the bench, so a mutant there acts in every partition at once. The check is part of each
level's sign-off run, and it can be run alone:

.. code-block:: sh

   signoff run signoff/voxelizer.toml --only lock,design,bench,mutants --out build/scratch/mutants/top -j 4
   signoff run signoff/voxel_partition.toml --only lock,design,bench,mutants --out build/scratch/mutants/part -j 4

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Run
   * - ``voxelizer``, eleven runs
     - 96.7%
     - 85%
     - ``voxelizer`` sign-off run in ``make signoff`` at 45228a3
   * - ``voxel_partition``, six runs
     - 100%
     - 95%
     - ``voxel_partition`` sign-off run in ``make signoff`` at 748eb12

Mirrored edges
~~~~~~~~~~~~~~

Several survivors changed only the cycle in which a set reaches its bank, never which voxels are
set. The ``rowstorm`` run therefore ends with mirrored edges, in which the same sets
pass through other lanes or banks and must take exactly the same cycles. They use the ``mirror``
templates, which add tour and storm points to the ``reissue`` templates. Under the storm links
all of these points lie off the grid. Each mirror edge first writes its own base translation into
LINK word 0, one or two register writes, and that translation puts exactly one tour or storm on the
grid. The stream points left in the templates stay off the grid under every mirror translation,
and the model checks that the points on the grid are exactly the planned ones.

- Tours, two poses each. From point 584 on, one partition sends eight bursts of 32 distinct rows
  to banks 0 and 1 of SW and SE in turn. A burst opens with one set, an idle point and then a set
  every point, which is the case in which the open entry issues as a new set arrives. Each burst
  waits for the bank of the one before, so a cycle lost at any bank or lane on the way delays the
  whole tour. The last burst follows a pause of 64 points, by which time the other three
  partitions have finished the pose. A base x of 128, 96, -32 or -64 voxels picks the partition
  whose tour lands, and a base z of 0 to 3 voxels moves the tour to each quarter of the sixteen
  banks. The four tours of one partition must take the same cycles. Tours of different partitions
  are not compared, because the partitions take the transforms of a pose in turn and so start it
  two cycles apart from one partition to the next.
- Storms, one pose each. All four partitions send their first 256 points to eight rows of SW
  bank 0, a quarter of them off the grid and about four sets in ten to the row before. The queue
  is full most of the time, and its round robin decides which sets merge into the open entry. A
  base y and z of 0 to 3 voxels each move the storm to all sixteen banks, and all sixteen must take
  the same cycles.

The 32 mirror edges and the last check edge take about 110,000 cycles, and the template writes
about 1,800 register transfers.

Survivors
~~~~~~~~~

The table lists the survivors of the mutant draw on the six-run bench before the mirrored edges
were added, with the outcome of each in the ``rowstorm`` run of commit bdd8dc5.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mutant
     - Change
     - Outcome
   * - top 25
     - Write enable of the edge queue SRAM stuck at 1
     - Not visible at the ports (below)
   * - top 30
     - NW bank 2 loses its bypass for lane 2
     - Caught. The NW tour of banks 2 and 3 of NW and NE takes 3,499 cycles against 3,495, one
       cycle for each of its four bursts into NW bank 2
   * - top 91
     - NW copies the last-pose flag in every cycle but the pose start
     - Caught. NW sends its end markers after the first pose, so all four partitions report done
       in the pause before its last burst of the second. The NW tour took 3,327 cycles, and its
       beats and those of the next edge differ from the model
   * - top 95
     - Reset value of ``write_valid`` in NE bank 0 inverted
     - Not visible at the ports (below)
   * - top 98
     - ``has_first`` in SE never clears
     - Not visible at the ports (below)
   * - top 101
     - ``pair_sin`` loaded without ``sum_valid``
     - Not visible at the ports (below)
   * - partition 4
     - The set credit left out of the open test of the lane to SW
     - Caught. A burst into an SW bank releases the next burst one cycle late, so the tours that
       include SW take 8 cycles more than the others
   * - partition 14
     - The issue test left out of ``push`` in bank 3
     - Caught. Each tour burst into bank 3 adds a redundant read and write of one row, so the tours
       of banks 2 and 3 take 16 cycles more
   * - partition 97
     - ``drain_read`` left out of ``port_free`` in bank 1
     - Not visible at the ports (below)
   * - partition 105
     - The round-robin pointer of bank 1 moves in every cycle, taken or not
     - Caught. While the queue is full the pointer skips the lane it would have served, which
       changes which sets merge, and the storms in bank 1 take 3,039 cycles against 3,078

These stay, since no legal sequence at the ports shows them:

- Top 25. Each read also writes the skid-buffer head into the slot being read. The SRAM returns
  the old word, and that slot is written again by the write pointer before it is read again. With
  records in slots 0 and 1, for example, the read of slot 0 overwrites slot 0, which is read next
  only after the write pointer has come round to it.
- Top 95. During a core reset the queue is empty and no lane holds a set, so from the third reset
  cycle on the write row of the engine is row 0. The extra write therefore puts zero into row 0,
  as the clear does in the same cycles and in the first cycle after release, and the clear then
  writes rows 1 to 255 as usual.
- Top 98. The broadcast sends the words of a pose in body order, so SE takes the word of body 2
  one cycle before that of body 3 in every pose. ``has_second`` is never high without
  ``has_first``, and a pose starts in the same cycle with or without the mutant.
- Top 101. ``sum_cosine`` is low without ``sum_valid`` only while an angle waits behind a sine
  table write, and the sine read that follows loads ``pair_sin`` again before ``pair_valid`` rises.
  With a table write in the cycle an angle is taken, for example, the extra load comes one cycle
  before the sine result.
- Partition 97. A drain read happens only while every queue is empty and no set can arrive,
  since every source sent its markers behind its last set and the next edge waits for every
  ``clear_done``. In the drain cycles that the mutant frees the queue has nothing to issue.

Running
-------

Regenerate the cases, build, and run each entry:

.. code-block:: sh

   python3 model/voxelizer_model.py
   verilator --binary --timing -Wno-fatal --top-module voxelizer_tb -Mdir build/bench/obj -j 4 \
     rtl/voxelizer_pkg.sv rtl/common/*.sv rtl/memories/*.sv rtl/partition/*.sv rtl/top/*.sv \
     tb/models/*.sv tb/models/ICGx1_ASAP7_75t_R.v tb/voxelizer_tb.sv
   build/bench/obj/Vvoxelizer_tb +test=workload +period_ns=0.909

``+dump_beats`` prints every result beat for comparison with the model.

Readings of the specification
-----------------------------

Where the interface specification leaves a choice, the bench takes the following reading:

- A record can still be taken at edge R, because ``edge_ready`` is driven low only at that edge. It
  is discarded like the records queued before it. The same holds for ``reg_ack`` after
  ``reg_rst_n``.
- Configuration survives a core reset, since it is held in SRAM.
- A configuration write that reaches the core during the grid clear after a core reset waits for
  ``ready``, so ``reg_rst_n`` before then cancels it.
- A write to a read-only register sets no ``ERROR`` bit.
- ``STATUS[24:16]`` may leave out records that the block has taken but not yet queued or already
  read out, so it is checked within 12 of the bench's count.
- ``edge_ready`` falls after 256 to 268 records of one-pose edges.
- A record still offered when a core reset ends is taken once ``edge_ready`` rises. Its set of
  ``ERROR[2]`` can then meet the first access after release, so the reset runs offer no record
  across the release.

Not covered
-----------

- Queue depths of 4 and 16 (R1), since the bench does not override parameters.
- The set-path length and the single-port schedule of R2 as assertions, which need the partition's
  internals.
- A register write whose effect counts its repeats. Every configuration write is idempotent, so a
  write performed twice cannot be seen at the ports.
- Scan shift in the bench, which holds it at 0. ``test_mode`` is raised only around one reset
  of the ``resets`` run. Shift is covered instead by the scan flush simulation (``make
  scan-flush-partition`` and ``scan-flush-top``), which shifts three patterns through every chain
  of the flow's netlist, and the reset values by the four-state simulation in Icarus (``make
  fourstate``), in which no control output may be unknown after reset.
- The latency of the set path as a figure. The interface specifies none, so no run holds it to a
  number. The mirrored edges compare it between banks and lanes of one partition, which is how a
  bank that loses its bypass is caught.
- The slot count of the set FIFO when a point is dropped in the cycle a set leaves. A count that
  releases one slot instead of two there loses a slot, which only slows later edges, and the loss
  stops once the FIFO holds fewer sets at the end of an edge. No result at the ports changes.
- A write to the edge queue in the cycle of a read. It could only land in the slot just read,
  which the write pointer fills again before that slot is read.
- Both resets low together for less than 25 ns, or a core reset that begins less than 25 ns after
  ``reg_rst_n`` rises, for which the interface specification gives no outcome of ``ERROR[0]``. No
  run does either.
- The edge at which ``ERROR[2]`` is set, against the ports (Sweeps).
- ``ERROR[2]`` in the four-state simulation, which reads only ``STATUS``.
- A flagged record offered while the queue is full.
- Targeted mutants of the flag logic and of the ``ERROR[0]`` mend. None of the 30 mutants that the
  sign-off command draws at the top lands on either.

Reserved-bit flag and rejected writes
-------------------------------------

The reserved-bit flag (``ERROR[2]``) and the outcome of a configuration write rejected while busy
(``ERROR[0]``) are specified in the interface specification (Reserved-bit flag, Requests that meet
and Resets). Both are tested by runs of the main bench: ``reserved``, ``flagsweep`` and
``flagreset`` for the flag, and ``rejectreset`` and ``rejectread`` for the rejected write (Runs).
The sign-off runs of ``voxelizer`` and ``voxelizer_eco`` therefore take them on the RTL and on
both netlists.

Sweeps
~~~~~~

The bench cannot see the edge M at which the core performs an access, so the sweep finds it from
the ports. For a sweep access, the host raises ``reg_req`` at a falling ``reg_clk`` edge whose next
rising edge lies at least 0.2 ns from every ``clk`` edge. The core then performs the access a fixed
number of ``clk`` edges after that rising edge. The record is offered for exactly one cycle at edge
S + k, for k = 0 to 8, where S is the last ``clk`` edge before the rising ``reg_clk`` edge. The bench
requires the record to be taken at that edge.

A record taken at edge N sets the bit at N+1, and an access performed at M returns the bit as it
stood before M. Each point starts with the bit clear. A write of 0x4 at offset k therefore returns 1
exactly when N is at most M-2, and the offset k0 of the first write that returns 0 puts the record at
N = M-1. There the set must win, so the bit is set after that write. At k0 - 1 the write clears the
bit that was set one edge before it. The bench requires this pattern at all nine offsets, with k0
from 1 to 7. Reads at the same offsets must return 1 below k0 and 0 from k0 on, and the bit must be
set after each of them. On the RTL of commit f501dda, which carried the flag as a patch, the run
printed::

   sweep, record at S + 0 to 8: write returned 111000000, then read 000111111; read returned 111000000, then read 111111111

so k0 is 3, the core performing an access at the fourth ``clk`` edge after ``reg_clk`` samples the
request. A set one edge late together with an access performed one edge later would give the same
pattern, since the sweep places the set against the access and not against the ports.

Check without the mend
~~~~~~~~~~~~~~~~~~~~~~

``make -f scripts/premend.mk premend-bench`` shows that ``rejectreset`` and ``rejectread`` see a
core reset that clears ``ERROR[0]``. It copies ``rtl/`` into the build folder and applies
``tests/cases/premend.patch``, which takes the mend out of the copy: there ``rst_n`` alone clears
``ERROR[0]`` while the rejected write's acknowledge still survives it, and ``reg_rst_n`` has no
synchronizer in the ``clk`` domain. The copy is synthesized by the stock top script, and the bench
is built on the copy and on its netlist. The netlist holds the partitions as black boxes, so they
run as their RTL, and its cells are simulated from the functions in the kit's TT Liberty. The
check passes when both fail there on an ``ERROR`` read while the other nine runs pass, and both
pass on ``rtl/``. It is a step of ``make signoff``, not of CI.

``make premend-bench`` at commit fb9df49, with the patch as it stands, gave the following, and the
check passed again in ``make signoff`` at 45228a3:

.. list-table::
   :header-rows: 1

   * - Design
     - Other nine runs
     - ``rejectreset``
     - ``rejectread``
   * - RTL without the mend
     - pass
     - fail, ``ERROR read 00000000, expected 00000001``
     - fail, as ``rejectreset``
   * - Its synthesized top
     - pass
     - fail, as on the RTL
     - fail, as on the RTL
   * - ``rtl/``
     - not run
     - pass
     - pass

Because a run stops at its 20th error, ``rejectreset`` and ``rejectread`` show only their first
five sweep points failing on the designs without the mend. The later points and the resets after
the sweep are not seen there.
