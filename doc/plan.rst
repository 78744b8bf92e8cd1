Voxelizer plan
==============

The voxelizer turns edges of a seven-joint arm into swept volumes on a 64x64x64 grid. The top
interpolates up to 32 poses per edge, builds eight body transforms per pose and broadcasts them to
four identical partitions. Each partition transforms the template points of two bodies, one point a
cycle, and a crossbar in the top sends each resulting set to the partition that owns its grid row.
When every set of an edge is stored, the four partitions drain and clear their quarter of the grid
as one 256-bit stream. The block runs at 1.1 GHz at SS (0.63 V, 100 C) on ASAP7. The ports,
registers and formats are in the interface specification; this document covers how the block is
built.

Data flow
---------

Top, west to east along the spine:

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``edge_input``
     - Skid buffer on ``edge_*`` and the edge queue (``fakeram7_256x256``, ring of 256 records).
       Reads have priority. ``edge_ready`` comes from a flop.
   * - ``pose_interpolator``
     - Reads one record per edge and gives 7 angles per pose. The fraction f_k is accumulated
       (f_(k+1) = f_k + R), with R from a 32-entry reciprocal table, so one 16x16 multiplier serves.
   * - ``sine_lookup``
     - Quarter-wave fold and one ``fakeram7_256x32`` read each for sin and cos of each joint.
   * - ``transform_unit``
     - Chains T_b = (T_(b-1) x Rz(q)) x L_b with three 20x20 multipliers, one element a cycle.
       Reads L_b from and writes T_b to the transform buffer.
   * - transform buffer
     - ``fakeram7_64x256``: words 0 to 7 hold base and link constants, words 8 to 63 a ring of seven
       pose slots of eight words.
   * - ``transform_broadcast``
     - Reads a slot, registers each word at the SRAM and drives it to all four partitions in eight
       consecutive cycles, one body a cycle.
   * - ``set_crossbar``
     - 16 lanes, one per source and destination partition, one register stage at the spine centre.
   * - ``drain_merge``
     - Starts all four drains in one cycle, joins the rows into beats, skid buffer on ``result_*``.
   * - ``register_bridge``
     - ``reg_clk`` side, four-phase crossing, core copy of each request, register file.
   * - ``config_bus``
     - Sine and link writes at the top, template writes to the partitions, 32 bits a cycle.

Partition:

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``template_store``
     - ``fakeram_256x128``. One read every fourth cycle gives four points. Body 2p in words 0 to 127,
       body 2p+1 in 128 to 255. Configuration writes are read-modify-write of one 32-bit lane.
   * - ``point_transform``
     - p' = R p + t with nine 20x10 multipliers in six stages, floor to voxel, bounds check, row
       decode. Current and next transform registers are double-buffered, so a pose change costs no cycle.
   * - ``set_output``
     - FIFO of ``SET_FIFO_DEPTH`` sets to the crossbar. A point issues only against a free FIFO
       slot, so the point pipeline never stalls inside.
   * - ``lane_input``
     - One FIFO of ``LANE_FIFO_DEPTH`` per source partition. Its first stage is the port register.
   * - ``bank_queue`` (x4)
     - Round-robin over the four lanes, one enqueue a cycle, ``BANK_QUEUE_DEPTH`` entries of row
       address and 64-bit mask, merge into the youngest entry.
   * - ``bank_engine`` (x4)
     - ``fakeram_256x64`` read, read data registered at the SRAM, OR of the mask, write two cycles
       after the read.
   * - ``drain_output``
     - Reads local rows 0 to 1,023 in order against credits from ``drain_merge`` and writes zero back.

Pose and edge sequencing
------------------------

A pose is 1,024 points in each partition: body 2p points 0 to 511, then body 2p+1 points 0 to 511.
Points issue one a cycle whatever their validity; invalid and off-grid points are dropped after the
transform and give their FIFO slot back.

The broadcast sends a pose only when every partition has a free next-pose buffer. Each partition
starts with one credit at the top and returns it with a one-cycle ``xform_credit`` pulse when its
next-pose buffer is copied into the current one. Each partition takes the two words whose body
field is 2p and 2p+1 (p from its ``partition_id`` pins) and ignores the others.

After the last point of the pose marked last, a source sends an end-of-edge marker down each of its
four lanes, behind its last set on that lane. A destination raises ``sets_done`` when it holds a
marker from all four lanes, its queues are empty and no write is pending. The top raises
``drain_start`` to all four in one cycle once all four ``sets_done`` are high. Each partition gives
one ``clear_done`` pulse when its last zero is written; the top then broadcasts the first pose of
the next edge. The next edge's sets therefore never meet the drain. The same ``clear_done`` pulse
follows the grid clear after reset, and ``edge_ready`` stays low until all four have given it.

Credit loops
------------

Every hop between a partition and the spine is registered at both ends, so ready signals would
arrive two cycles late. Every such hop therefore uses credits:

.. list-table::
   :header-rows: 1

   * - Hop
     - Sender's counter
     - Returned by
     - Buffer
   * - Source partition to crossbar lane (s, d)
     - 4 per source, one per destination, start at ``XBAR_LANE_DEPTH``
     - ``set_credit[d]`` of source s, when lane (s, d) passes a set on
     - ``XBAR_LANE_DEPTH`` = 4
   * - Crossbar lane (s, d) to destination d
     - one per lane, start at ``LANE_FIFO_DEPTH``
     - ``lane_credit[s]`` of destination d, when lane s's FIFO passes an item on
     - ``LANE_FIFO_DEPTH`` = 4
   * - Partition p to ``drain_merge``
     - one, start at ``DRAIN_BUFFER_DEPTH``
     - ``row_credit`` of partition p, when its buffer passes a row on
     - ``DRAIN_BUFFER_DEPTH`` = 8

The loop is: send at edge t, the far register holds it after t+1, it moves on at t+1 at the earliest,
the credit pulse leaves a register at t+2 and is counted at t+3. Four entries cover it, so a lane
carries one set every cycle. A marker uses a credit like a set. A credit pulse is counted in the
cycle it leaves the receiver's input register. The drain loop is longer, because a row passes the
bank's read-data register and the partition's output register before it reaches ``drain_merge``,
so its buffer has eight entries and the drain counts a credit when it issues the read.

Partition ports
---------------

Every input is registered at once inside the partition and every output comes from a flop, except
``clk`` and the scan ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's synchronizer; registered once more here
   * - ``partition_id``
     - in
     - 2
     - Tied at the top: SW 0, SE 1, NW 2, NE 3
   * - ``xform_valid``, ``xform_data``
     - in
     - 1, 256
     - Transform broadcast, one word a cycle
   * - ``xform_credit``
     - out
     - 1
     - Pulse: next-pose buffer freed
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 10, 32
     - Template point write: point index, point
   * - ``set_valid``, ``set_dest``, ``set_data``
     - out
     - 1, 2, 17
     - One set or marker a cycle, to destination partition ``set_dest``
   * - ``set_credit``
     - in
     - 4
     - Pulse per destination lane
   * - ``lane_valid``, ``lane_data``
     - in
     - 4, 68
     - One set or marker a cycle per source s, at ``lane_data[17s+16:17s]``
   * - ``lane_credit``
     - out
     - 4
     - Pulse per source lane
   * - ``sets_done``
     - out
     - 1
     - Level: all four markers held, queues empty, no write pending
   * - ``drain_start``
     - in
     - 1
     - Pulse, the same cycle at all four partitions
   * - ``row_valid``, ``row_data``
     - out
     - 1, 64
     - Drained rows 0 to 1,023 in order
   * - ``row_credit``
     - in
     - 1
     - Pulse: ``drain_merge`` freed a slot
   * - ``clear_done``
     - out
     - 1
     - Pulse: the grid of this partition is clear and idle
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains, outputs tied low until stitching

A set on a lane is {marker, bank[1:0], address[7:0], x[5:0]} (17 bits). For voxel (x, y, z) the
destination partition is {z[0], y[0]}, the bank {z[1], y[1]} and the address {z[5:2], y[5:2]}. A
marker has bit 16 set and the other bits zero.

Bank engine
-----------

Each bank issues a write exactly two cycles after its read, and the write has priority. Otherwise a
read issues. In steady state that is two reads and two writes in four cycles, or 0.5 rows a cycle,
with at most two rows in flight. The rules that decide a set's fate all act in one cycle:

1. A set whose row equals an in-flight row is OR-ed into that row's pending write data. This
   includes the queue entry chosen for issue in the same cycle.
2. Otherwise a set whose row equals the youngest queue entry's row is OR-ed into that entry, unless
   that entry is issued or chosen for issue in the same cycle.
3. Otherwise the set takes a new entry. The queue refuses it when full, and the lane holds it.
4. A read is never issued for a row whose write is still pending. The head of the queue waits.
5. An empty queue passes a set straight to the read when the port is free.

The rules are built as follows, and the bank engine model checks them at a small size:

- The youngest entry is held apart as the open entry, the only one that takes merges. The other
  entries are written once from it and are clock-gated, so they need no merge logic.
- A set merges into the read chosen in this cycle, or into the row in the read stage while its data
  are registered. A set that arrives while that row's write is on the SRAM pins takes a new entry
  or merges into the open entry, and its read follows the write.
- A set that matches both the row in the read stage and the open entry merges into the read stage
  only.
- A full queue refuses every set, mergeable or not, unless its head issues in the same cycle. This
  keeps the lane heads off the row comparators.
- Rule 4 needs no logic. A set for a row in flight merges into it, and an entry made during the
  write reaches the port after the write, so the head can never match a pending write. An RTL
  assertion checks it.
- Round robin gives priority to the lane after the one served last, and the pointer moves only
  when the granted set is taken.
- A lane is its port register plus ``LANE_FIFO_DEPTH`` - 1 entries. A marker leaves as soon as it
  reaches the head and returns a credit like a set.

A set therefore takes seven clock edges from the point pipeline's output register to the bank write
without contention (pipeline output, partition port, crossbar, lane register, queue, SRAM read,
read-data register, SRAM write), six through rule 5. No further stage may be added to this path.
The drain reads row j from bank j[1:0] at address j[9:2] and writes zero two cycles later, so each
bank sees a read every fourth cycle. A row read in cycle c is on ``row_valid`` in cycle c+3. A read
may issue while the credit count is nonzero or a registered ``row_credit`` is present. ``sets_done``
is low from the cycle ``drain_start`` is registered until the drain ends, and ``clear_done`` follows
the edge that writes the last zero. After reset all four banks write zero to rows 0 to 255 together,
so ``clear_done`` comes about 257 cycles after release.

The queue depth is 4, the depth nearest the estimate of 21,000 partition cells (Physical design,
Size). At 8 the partition synthesized to 29,161 cells. Same-row sets merge so often on surface
templates that the sustained workload loses only 0.01 sets a cycle at 4, well above the 3.2 that
a depth of 4 must reach. The synthesis at 8 and the bench's ``workload`` runs, 3.73 sets a cycle
at 8 and 3.72 at 4, are recorded at commit d0d2fff.

On the point side a point issues at edge e, reaches the point register at e+3 and the set FIFO at
e+7, and leaves on ``set_*`` at e+8. A FIFO slot is therefore held for eight cycles, which is why
``SET_FIFO_DEPTH`` is eight. A longer point pipeline needs a deeper FIFO to keep one point a cycle.

Clocks, resets and test
-----------------------

``clk`` drives all core logic and every SRAM. ``reg_clk`` drives only the ``reg_clk`` half of the
register bridge. The request crosses into ``clk`` and the acknowledge into ``reg_clk`` through
two-flop synchronizers behind the ``sync_2ff`` wrapper. Address, data and write are registered in
``reg_clk`` and copied into ``clk`` when the synchronized request rises; read data are copied into
``reg_clk`` when the synchronized acknowledge rises.

Each reset passes through two plain flops (``reset_sync``, no asynchronous clear) in its own clock
domain, on assertion and release alike, so every flop enters and leaves reset on the same edge. The
flops use synchronous reset, since no ASAP7 scan flop has an asynchronous one. ``edge_ready`` takes
the synchronized reset directly, and the ``edge_input`` logic behind it a copy registered once more,
so ``edge_ready`` is low from the edge after reset takes hold. Each partition registers its reset
input once more. ``test_mode`` selects the reset ports in place of the synchronizers, so that scan
capture controls reset.

The core half of the register bridge has three states: idle, waiting (a copy taken, waiting to be
performed) and acknowledging. It leaves waiting for idle when the synchronized request falls, so a
cancelled request is never performed. A core reset returns it to idle only while the synchronized
request is low; otherwise it holds its state, which keeps ``reg_ack`` and read data through the reset
and performs a waiting request after release. Configuration writes are performed only while
the block is idle (Voxelizer interface, Requests that meet).

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper, test enable on ``scan_en``.
They gate the next-pose transform registers, the bank queue entries and the broadcast registers.

The clock budget plans 220 ps of insertion inside a partition, from its clock pin to its
registers at SS (Physical design, Clock tree). The built partition has 263 ps, the mean that its
sign-off run in ``make signoff`` at a0a542c reports. The top balances its own registers to each
partition's clock pin arrival plus 262 ps, the mean that route 4 read
(``GATED_BALANCE_BLOCKS``). The excess over the budget comes from the clock gates. A gated
register sits below two trees in series, three buffer stages to its ICG and three more below it,
so the tree builder delays the ungated register tree to match with two BUFx24
delay buffers at its root (``delaybuf_3_clk`` and ``delaybuf_4_clk``). In the sign-off run's
setup report at SS they take 63 to 72 ps, more than the 43 ps by which the built figure passes the
budget.

Full scan: chains of at most 400 flops, never mixing ``clk`` and ``reg_clk``, never ending on a
synchronizer's first stage, the reset synchronizers on none. Flops are swapped and stitched by the
project's own script after placement.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Wrapper
     - Level
     - Count
     - Power estimate (mW)
   * - bitmask bank
     - ``fakeram_256x64``
     - ``bitmask_ram``
     - partition
     - 4
     - 3.5 each
   * - template store
     - ``fakeram_256x128``
     - ``template_ram``
     - partition
     - 1
     - 5.0
   * - edge queue
     - ``fakeram7_256x256``
     - ``edge_queue_ram``
     - top
     - 1
     - 8.0
   * - transform buffer
     - ``fakeram7_64x256``
     - ``transform_ram``
     - top
     - 1
     - 6.0
   * - sine table
     - ``fakeram7_256x32``
     - ``sine_ram``
     - top
     - 1
     - 2.0

Twenty-three SRAMs in all. Every macro has only a typical timing view (218 ps clock to output,
50 ps setup and hold) and is timed with a 10% derate. A read is taken only from a cycle with chip
enable high and write low, and the read data are registered in the next cycle at the SRAM. The
kit's models OR a write into the old word; the RTL relies on plain writes only, which is what the
simulation models in ``tb/models`` do.

Module boundaries
-----------------

The partition is ``voxel_partition``: port registers, reset register, ``template_store``,
``point_transform``, ``set_output`` and pose control, around ``voxel_grid``, which holds
``lane_input``, the four ``bank_queue`` and ``bank_engine`` pairs with their ``bitmask_ram`` and
``drain_output``. The ports of ``voxel_grid`` are partition ports wired straight through, so it
registers them itself:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - Clock and the partition's registered reset, active high
   * - ``lane_valid``, ``lane_data``
     - in
     - 4, 68
     - From the partition ports, registered in ``lane_input``
   * - ``lane_credit``
     - out
     - 4
     - From a flop
   * - ``sets_done``
     - out
     - 1
     - From a flop
   * - ``drain_start``, ``row_credit``
     - in
     - 1, 1
     - From the partition ports, registered at once
   * - ``row_valid``, ``row_data``, ``clear_done``
     - out
     - 1, 64, 1
     - From flops
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates

The top's west half is ``front_end``: ``edge_input``, the edge queue, ``pose_interpolator``,
``sine_lookup``, ``transform_unit``, the transform buffer and ``transform_broadcast``. The east half
(``set_crossbar``, ``drain_merge``, ``register_bridge``, ``config_bus``, reset synchronizers) is
instantiated with it in ``voxelizer``.

.. list-table::
   :header-rows: 1

   * - ``front_end`` port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset, active low. Clears ``edge_ready``; the logic behind it takes a copy registered once more.
   * - ``edge_valid``, ``edge_ready``, ``edge_data``
     - in, out, in
     - 1, 1, 256
     - The edge port
   * - ``grid_ready``
     - in
     - 1
     - Level: every partition has given ``clear_done`` since reset. ``edge_ready`` stays low until then.
   * - ``sine_write``, ``sine_address``, ``sine_data``
     - in
     - 1, 8, 32
     - Sine table write, one-cycle pulse
   * - ``link_write``, ``link_address``, ``link_data``
     - in
     - 1, 6, 32
     - Write of slice address[2:0] of transform word address[5:3], read-modify-write
   * - ``xform_valid``, ``xform_data``
     - out
     - 1, 256
     - Broadcast to the four partitions, from flops
   * - ``xform_credit``
     - in
     - 4
     - Pulses from the partitions, registered at once
   * - ``grid_cleared``
     - in
     - 1
     - Pulse: every partition has given ``clear_done`` after the drain of the last edge broadcast
   * - ``drain_tag``
     - out
     - 16
     - Tag of the edge whose last pose was broadcast last
   * - ``queue_count``
     - out
     - 9
     - Records in the edge queue
   * - ``front_busy``
     - out
     - 1
     - An edge is queued, being computed or broadcast, or its drain has not been cleared
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates

The edge tag travels with the pose through the transform buffer, in bits [251:244] of words 0 and
1 of each slot, and the broadcast drives ``xform_data[255:244]`` as zero.

Configuration writes need no flow control. A register access takes well over eight ``clk`` cycles
from one write to the next, and every unit finishes a write within eight cycles. After broadcasting a
pose marked last, ``transform_broadcast`` holds the next edge's first pose until ``grid_cleared``.

RTL freeze
----------

The RTL was frozen at the commit that added this section, once the bench reached every line and
branch of the top but one excluded state, the mutants passed, and both levels had been routed to
GDS and run through the sign-off command. From there on an RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason. Coverage runs in CI from
the freeze on.
