Protocol models
===============

Two rules of the voxelizer decide whether a set can be lost, duplicated or taken into the wrong
edge: the lane protocol between the partitions and the crossbar, and the read-modify-write schedule
of each bank. We model-checked both in Murphi before their RTL was written. The models are
``model/murphi/lane_protocol.m`` and ``model/murphi/bank_engine.m``. ``model/murphi/run.sh`` (the
``model`` target of the Makefile, outside CI) generates each verifier with Rumur (Debian package
``rumur``), compiles it with ``-O2 -mcx16`` and runs it on four threads, or on ``MODEL_THREADS``
when that is set. A model that runs past five minutes fails and must be cut down.

The script also runs five variants that each undo one rule. Each must fail with its own message,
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
the Voxelizer plan and no other stall or bypass. One rule firing is one clock cycle. In each cycle
the lane side offers one set (a row and one mask bit), nothing, or the last marker of the edge.
After the markers, the pipeline empties, ``drain_start`` may come in any cycle, and the drain reads
every row in order against a credit that may be withheld in any cycle and writes zero two cycles
later. The model starts from any SRAM contents and runs the reset clear first.

Each cycle the port goes to the write of the row read two cycles earlier. Otherwise the queue head
reads. The head has no pending-write check, as in ``bank_queue``, so rule 4 is an assertion here and
not a stall. The queue then admits the offered set as the RTL does:

- The queue has room when fewer than ``BANK_QUEUE_DEPTH`` entries are held at the start of the
  cycle, or when the port is free. A free port means the head issues in that cycle.
- Without room, every set is refused, including one that would merge into the read stage or the
  tail. The decision does not depend on the set's row.
- With room, the set merges into the row read in the previous cycle, or into the head chosen for
  issue, or into the youngest entry. Otherwise it bypasses to the read when the queue is empty and
  the port is free, or takes a new entry. In a full queue the new entry takes the slot that the
  issuing head frees.
- A taken set leaves its lane, which returns its ``lane_credit``. A refused set stays at the head of
  its lane with its credit, and is offered again.

The lane side is left free to choose the offered set, because the round robin may grant another
lane after a refusal. It keeps the refused sets, though. While any is held, a set is offered in
every cycle, and the end-of-edge markers cannot complete, since each marker waits behind the sets of
its lane. The checks are:

- No set is lost (R1). After every cycle, the OR of all sets taken in the edge equals, bit by bit,
  the SRAM contents ORed with the masks in the queue and in flight.
- No read and write in one cycle (R2), and no read of a row with a write pending.
- No new entry in a queue that is still full after the head issues.
- At most two rows in flight, never the same row twice.
- Every drained row equals the OR of its sets, and the SRAM is zero after the drain and after the
  reset clear.
- The queue head waits at most two cycles for the port.
- Every refused set is taken in the end, the pipeline can always empty, and every edge can always
  finish its drain (liveness properties).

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
   * - Refused sets held by the lanes
     - up to 4, one a lane
     - up to 6, one for each row and bit

The model leaves out:

- The round robin over the four lanes. Any set may be offered, so the model covers every grant
  order, and also orders that the round robin never gives.
- The number of lanes. Refused sets are kept as one flag for each row and bit, so two lanes that
  hold the same voxel count as one. The second copy would only set a bit that is already set.
- The credit loop timing. The ``lane_credit`` pulse and its return delay are in the lane model, which
  lets them take any time.
- The timing of the set path (seven edges, six through the bypass) and the 0.5 rows a cycle rate.
  The bench covers those.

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
- Rule 4 needs no stall. The head issues whenever the port is free, and the model checks that it
  never reads a row with a write pending.
- The queue is full when all its entries are held at the start of the cycle. A full queue refuses
  every set while the port is busy, and takes one set, of any kind, in a cycle when the head issues.
  The lanes therefore never wait on the row comparisons.
- The bypass applies only with an empty queue, no write due and no in-flight match.
- The drain uses the same port rules. Its zero write two cycles after its read has priority over
  its next read.

Findings
--------

Both models pass, the bank model with the RTL's admission rule. The variants reproduce the
hazards that the rules fix.

- With a registered ready in place of the source credits and a one-entry lane, the model overflows
  the crossbar lane after eight steps. The source sends its set and then its marker before the ready
  flop has fallen. Credits remove this, whatever the return delay.
- If ``sets_done`` does not fall before ``clear_done`` reaches the top, the top sees all four still
  high after the next broadcast and sends ``drain_start`` to partitions that have no markers.
- Without rule 1's "chosen for issue" clause, a set merges into the entry that leaves for the read
  and is lost (R1). From an idle bank the shortest trace found takes four cycles, as in the first
  bench case below.
- With a head-wait limit of one cycle, the model fails. Two cycles is the exact bound, reached when
  two reads in consecutive cycles are followed by their two writes.
- If a full queue takes a set while its head waits for the port, a new entry overflows the queue
  after ten cycles in the shortest trace found. The room check must therefore include the port.

.. list-table:: Runs of ``model/murphi/run.sh`` with ``MODEL_THREADS=2`` at commit 67f2d99
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``lane_protocol``
     - 4,646,490
     - 29,980,573
     - 510
     - no error, but past the five-minute limit
   * - ``bank_engine``
     - 2,686,813
     - 16,081,753
     - 129 to 149
     - no error
   * - ``lane_registered_ready``
     - 17
     - 25
     - under 1
     - crossbar lane overflow, trace of 8 steps
   * - ``lane_stale_sets_done``
     - 191,112
     - 1,045,206
     - 1 to 8
     - ``drain_start`` before ``sets_done``, trace of 35 to 38 steps
   * - ``bank_merge_into_issue``
     - 151
     - 173
     - under 1
     - set lost, trace of 7 to 8 cycles including the reset clear
   * - ``bank_head_wait``
     - 3,421
     - 6,322
     - under 1
     - queue head waits a third cycle, trace of 10 to 11 cycles including the reset clear
   * - ``bank_full_admits``
     - 115,686
     - 340,991
     - 1 to 2
     - queue overflow, trace of 13 to 14 cycles including the reset clear

The lane model needs four threads to finish in five minutes. On four threads it took 224 to 237 s
at commit 30ec1c5, whose lane model is the one above, and most of that time is the liveness
check. On two threads the script stops it at 300 s and reports a failure, and the 510 s above
come from a run without that limit. The bank model explores its states in about 50 s and spends
the rest on its three liveness properties. The variants stop at their first error, so their
counts change a little from run to run with the threads' timing. The table gives the counts of
the last run and the range of two runs.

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
   * - Set offered to a full queue while the head waits (``queue`` edge of ``+test=rowstorm``)
     - Fill one bank queue with ``BANK_QUEUE_DEPTH`` entries of different rows while two reads are in
       flight. Offer a set of another row in the first write cycle, and a set that matches the
       youngest entry in the second.
     - Both sets wait at their lane heads until the queue has room. Both are in the result, and the
       queue overflow assertion stays silent.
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

The bank model admits sets as ``bank_queue`` does. The lane model differs from the RTL in one
point. The RTL's ``drain_merge`` starts a drain once for each rise of the four ``sets_done``
levels, and each partition holds ``sets_done`` low for the whole drain, so the stale-level case
above cannot start a second drain. The model's top starts the drain whenever it sees every level
high, which is the weaker rule, and the model passes with it.
