Protocol models
===============

Two rules of the voxelizer decide whether a set can be lost, duplicated or taken into the wrong
edge: the lane protocol between the partitions and the crossbar, and the read-modify-write schedule
of each bank. We model-checked both in Murphi before their RTL was written. The models are
``model/murphi/lane_protocol.m`` and ``model/murphi/bank_engine.m``. ``model/murphi/run.sh`` (the
``model`` target of the Makefile, outside CI) generates each verifier with Rumur (Debian package
``rumur``), compiles it with ``-O2 -mcx16`` and runs it on four threads. A model that runs past five
minutes fails and must be cut down.

The script also runs four variants that each undo one rule. Each must fail with its own message,
which shows that the check behind it can fail.

Lane protocol model
-------------------

The model is written in messages. Every agent acts on its own, in any order, so credit pulses and
flop-to-flop hops may take any time. It follows the sections Pose and edge sequencing and Credit
loops of the Voxelizer plan:

- The top waits for ``clear_done`` from every partition, broadcasts the next edge, waits for every
  ``sets_done`` and then sends ``drain_start`` to all partitions.
- A source sends its sets, each to the partition that owns its row or dropped at the source, and
  then an end-of-edge marker down each of its lanes. Every set and marker spends a source credit.
- A crossbar lane passes its head on against a lane credit and returns a ``set_credit`` pulse.
- A destination takes lane heads into its grid and returns a ``lane_credit`` pulse for each. It
  raises ``sets_done`` when it holds every marker, drops it at ``drain_start``, checks and clears its
  grid, and gives ``clear_done``.

``sets_done`` and ``clear_done`` travel to the top on one ordered channel, which is what two flops
of equal latency give. A message that its receiver does not expect in its state is an error. The
checks are:

- A set reaches only the partition that owns its row, and only while the grid belongs to its edge.
  No lane item arrives during a drain.
- Each drained grid holds exactly the sets of its edge, none from another edge and none twice.
- No item of a lane arrives behind the marker of that lane.
- At every step, credits held plus pulses in flight plus items buffered equal the buffer depth, and
  no buffer overflows.
- A source works on an edge only while every partition is collecting that edge.
- No state is stuck (Rumur's stuttering check), and the next edge can always start again from every
  reachable state (a liveness property).

.. list-table:: Lane model sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Partitions
     - 4
     - 2
   * - ``XBAR_LANE_DEPTH``
     - 4
     - 2
   * - ``LANE_FIFO_DEPTH``
     - 4
     - 1
   * - Sets per source and edge
     - 4,096 a pose
     - 1, routed to either partition or dropped
   * - Edges
     - any number
     - endless, tagged by parity

Two partitions give every kind of collision that four do. Each destination has two source lanes,
so sets and markers of different sources interleave at it, and each source has two lanes with their
own credits. Two sources can both send to one destination while the other gets only markers. Four
partitions add more of the same interleavings and do not fit in five minutes. With one set per
source, a lane still carries a set followed by its marker, which is the order that matters.

The model leaves out:

- Cycle timing. The credit loop length, the one-set-a-cycle rate of design review finding R4 and
  the same-cycle drain start are not modelled. Drains may start and end in any order here, which
  covers the same-cycle case.
- The bank queues and engines. A destination writes a set as it takes it. The bank model covers them.
- The transform broadcast and ``xform_credit``, ``drain_merge`` and its row credits, and resets.

Bank engine model
-----------------

The model is one bank, cycle by cycle, with exactly the five rules of the section Bank engine of
the Voxelizer plan and no other stall or bypass. One rule firing is one clock cycle. In each cycle the lane
offers one set (a row and one mask bit), nothing, or the last marker of the edge. A set that the
queue refuses is not taken, and the lane may offer it again later. After the markers, the pipeline
empties, ``drain_start`` may come in any cycle, and the drain reads every row in order against a
credit that may be withheld in any cycle and writes zero two cycles later. The model starts from
any SRAM contents and runs the reset clear first.

Each cycle the port goes to the write of the row read two cycles earlier. Otherwise the queue head
reads unless its row was read in the previous cycle. The offered set then merges into the row read
in the previous cycle, or into the head chosen for issue in this cycle, or into the youngest entry,
or bypasses to the read when the queue is empty and the port is free, or takes a new entry. The
checks are:

- No set is lost (R1). After every cycle, the OR of all sets taken in the edge equals, bit by bit,
  the SRAM contents ORed with the masks in the queue and in flight.
- No read and write in one cycle (R2), and no read of a row with a write pending.
- At most two rows in flight, never the same row twice.
- Every drained row equals the OR of its sets, and the SRAM is zero after the drain and after the
  reset clear.
- The queue head waits at most two cycles for the port.
- The pipeline can always empty, and every edge can always finish its drain (liveness properties).

.. list-table:: Bank model sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Queue depth
     - ``BANK_QUEUE_DEPTH``, 4 to 16
     - 3
   * - Rows
     - 256
     - 3
   * - Mask bits
     - 64
     - 2
   * - Rows in flight
     - 2
     - 2

The model leaves out the round-robin over the four lanes, which only chooses the offered set, and
the timing of the set path (seven edges, six through the bypass) and the 0.5 rows a cycle rate. The
bench covers those.

Decisions
---------

We had to decide the following to write the models. They are part of the specification.

- ``sets_done`` is a level. A destination clears its markers when it takes ``drain_start``, so
  ``sets_done`` falls in the next cycle. It must reach the top with the same register latency as
  ``clear_done``, because the top must see it low before the next edge starts. A late copy starts
  the next drain at once, before any set of the new edge has arrived.
- ``drain_start`` is taken only while ``sets_done`` is high. A lane item that arrives during a
  drain, or behind the marker of its lane, is an error.
- A marker takes a credit and a FIFO slot like a set. Its ``lane_credit`` is returned when the
  destination takes it.
- A credit pulse may arrive any number of cycles late. A counter never exceeds its start value.
- A row in its write cycle is not open to merging. A set to that row in that cycle merges into the
  youngest entry or takes a new one, and is read after the write. Merging into the write data
  would put the lane comparison in front of the SRAM data input in the same cycle. The in-flight
  rows of rule 1 are therefore the row read in the previous cycle and the head chosen for issue.
- Rule 4 needs only the row read in the previous cycle, because the row in its write cycle holds
  the port.
- The queue is full when all its entries are held at the start of the cycle. A set that needs a new
  entry is then refused even if the head issues in that cycle. A set that merges is taken when the
  queue is full.
- The bypass applies only with an empty queue, no write due and no in-flight match.
- The drain uses the same port rules. Its zero write two cycles after its read has priority over
  its next read.

Findings
--------

Both models pass under the plan's rules. The variants reproduce the hazards that the rules fix.

- With a registered ready in place of the source credits and a one-entry lane, the model overflows
  the crossbar lane after eight steps. The source sends its set and then its marker before the ready
  flop has fallen. Credits remove this, whatever the return delay.
- If ``sets_done`` does not fall before ``clear_done`` reaches the top, the top sees all four still
  high after the next broadcast and sends ``drain_start`` to partitions that have no markers.
- Without rule 1's "chosen for issue" clause, a set merges into the entry that leaves for the read
  and is lost (R1). From an idle bank this takes four cycles, as in the first bench case below.
- With a head-wait limit of one cycle, the model fails. Two cycles is the exact bound, reached when
  the head's row was read in the previous cycle while another write holds the port.

.. list-table:: Runs of ``model/murphi/run.sh``, four threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``lane_protocol``
     - 4,646,490
     - 29,980,573
     - 224 to 237
     - no error
   * - ``bank_engine``
     - 105,574
     - 596,263
     - 2
     - no error
   * - ``lane_registered_ready``
     - 17
     - 25
     - under 1
     - crossbar lane overflow, trace of 8 steps
   * - ``lane_stale_sets_done``
     - 77,315
     - 382,526
     - 1
     - ``drain_start`` before ``sets_done``, trace of 36 steps
   * - ``bank_merge_into_issue``
     - 203
     - 223
     - under 1
     - set lost, trace of 8 cycles including the reset clear
   * - ``bank_head_wait``
     - 1,034
     - 1,752
     - under 1
     - queue head waits a third cycle

Most of the lane model's time is the liveness check. Its exploration alone takes about 65 s. The
variants stop at their first error, so their counts change a little from run to run with the
threads' timing.

Bench cases
-----------

Each counterexample becomes a test. Cycles are counted at the input of one bank queue, and A and B
are rows of that bank.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - Set into the entry leaving for the read (R1)
     - Idle bank. Row A bit 0 in cycle 0 (bypass read), row A bit 0 again in cycle 2 (A's write holds
       the port, so it is queued), row A bit 1 in cycle 3 (the queued entry issues).
     - Row A holds bits 0 and 1 in the result.
   * - Same as above, other rows
     - Row B bit 0 in cycle 0, row A bit 0 in cycle 2, row A bit 1 in cycle 3.
     - Row A holds bits 0 and 1, row B bit 0.
   * - Stale ``sets_done``
     - Two back-to-back edges of one pose. Every voxel of the second edge lies in rows of partition 0.
     - The second result holds every voxel of that edge and nothing of the first. Each edge gives
       1,024 beats.
   * - Marker into a lane with one free slot
     - Lane (s, d) holds ``XBAR_LANE_DEPTH`` - 1 items because destination d is stalled by sets to one
       of its banks. Source s sends its last set of the edge to d and its markers in the next cycles.
     - The marker waits for a ``set_credit``. The set is in the result and no lane holds more than
       ``XBAR_LANE_DEPTH`` items.

The RTL carries some of the model's checks as assertions: no read and write of a bank in one cycle,
no read of a row with a write pending, no queue overflow, no lane overrun and no credit count past
its depth. The head-wait bound of two cycles is not asserted in the RTL.

Differences from the RTL
------------------------

The bank model admits sets a little differently from the RTL, which was written at the same time.
Both rules are safe, but only the model's is proved.

- The model takes a merging set when the queue is full and refuses a new entry while the head
  issues. The RTL refuses every set when the queue is full, unless the head issues in that cycle,
  in which case it takes one.
- The RTL's ``drain_merge`` starts a drain once for each rise of the four ``sets_done`` levels,
  and each partition holds ``sets_done`` low for the whole drain, so the stale-level case above
  cannot start a second drain.

Closing the first difference needs the model changed to the RTL's rule and run again, which has
not been done yet.
