Voxelizer interface
===================

The voxelizer takes edges of a seven-joint arm on its west port and returns, for each edge, the
swept volume of the arm's eight bodies as a 64x64x64 occupancy grid on its east port. Templates,
link constants and the sine table are loaded beforehand through the register port on the south edge.
Everything at the ports is specified here, including the outcome wherever two requests meet.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.1 GHz (0.909 ns). Drives every port except ``reg_*``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``. At least 40 ns long.
   * - ``reg_clk``
     - in
     - Register-port clock, 200 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register-port reset, active low, asynchronous to ``reg_clk``. At least 40 ns long.

Both resets are synchronized inside the block, on assertion and on release, by two plain flip-flops
in the clock domain they reset. The synchronized ``reg_rst_n`` passes one more ``reg_clk`` flop and
two ``clk`` flops into the ``clk`` domain, where it is used only to clear ``ERROR[0]`` (Resets). That
copy follows the port by up to 24 ns, on assertion and on release. A reset takes hold at
edge R, the first rising edge of its clock at which the domain's flops see the synchronized reset.
That is the third rising edge after the port falls, or the fourth when the fall is too close to an
edge for the first flop. Release follows the same count after the port rises. Both clocks must run
while a reset is asserted. Outside a reset either clock may stop, and the block goes on when it
runs again. The 40 ns minimum is eight ``reg_clk`` cycles and 44 ``clk`` cycles, which covers the
two-flop synchronizer, the partitions' re-registered reset and the longest handshake that a reset
must clear (the register bridge, below).

Edge stream (west)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``edge_valid``
     - in
     - 1
     - An edge record is offered.
   * - ``edge_ready``
     - out
     - 1
     - The block takes the record at a rising ``clk`` edge where both are high. Driven by a flop.
   * - ``edge_data``
     - in
     - 256
     - The edge record.

The edge record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[16j+15:16j]``
     - Start angle of joint j (j = 0 to 6), unsigned fraction of a turn
   * - ``[112+16j+15:112+16j]``
     - End angle of joint j
   * - ``[228:224]``
     - Pose count minus one (P - 1, so 1 to 32 poses)
   * - ``[244:229]``
     - Edge tag, returned with the result
   * - ``[255:245]``
     - Reserved, must be zero. A record with any of them set is processed as usual and sets
       ``ERROR[2]`` (Reserved-bit flag, below).

Up to 256 records are queued. Beyond those, the block holds up to ten more records that it has read
from the queue ahead of the edge being returned, and ``STATUS[24:16]`` no longer counts them.
``edge_ready`` is low while the queue is full, during a core reset, and after a core reset until the
grid clear has finished (at most 300 ``clk`` cycles after release). It can also be low for single
cycles while the queue is read. ``edge_valid`` may fall before its record is taken. Edges are
processed and returned in the order they were accepted.

Result stream (east)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``result_valid``
     - out
     - 1
     - A result beat is offered. Driven by a flop.
   * - ``result_ready``
     - in
     - 1
     - The beat is taken at a rising ``clk`` edge where both are high. It may be low for any time.
   * - ``result_data``
     - out
     - 256
     - Four grid rows.
   * - ``result_last``
     - out
     - 1
     - High on the last beat (beat 1,023) of an edge.
   * - ``result_tag``
     - out
     - 16
     - The edge tag, on every beat of the edge.

Every edge gives exactly 1,024 beats, also when no voxel is set. Beat j carries in
``result_data[64p+63:64p]`` the row with y = {j[5:2], j[0], p[0]} and z = {j[9:6], j[1], p[1]}, for
p = 0 to 3. Bit x of that row is voxel (x, y, z). A voxel is set if any valid template point of any
body, in any pose of the edge, maps to it as the reference model computes. The grid is zero again
when the last beat has been taken.

Register port (south)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request, four-phase. Address, data and write must be stable while it is high.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge. Driven by a ``reg_clk`` flop.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high. Driven by ``reg_clk`` flops.

A transfer is: the host raises ``reg_req``, the block raises ``reg_ack``, the host lowers
``reg_req``, the block lowers ``reg_ack``. For a write, ``reg_rdata`` gives the addressed
register's value before the write (zero for configuration registers). The host must not raise a
new request until ``reg_ack`` is low.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - R
     - 0x564F5831
   * - 0x0001
     - ``STATUS``
     - R
     - [0] busy, [1] ready, [24:16] records accepted and not yet read by the interpolator
   * - 0x0002
     - ``ERROR``
     - R, W1C
     - [0] configuration write while busy, [1] unmapped address, [2] record with a reserved bit set.
       Sticky, and a 1 written clears the bit. What each reset clears is given under Resets.
   * - 0x0003
     - ``EDGE_COUNT``
     - R
     - Edges whose last result beat has been taken, modulo 2^32
   * - 0x0004
     - ``PARAMETERS``
     - R
     - [4:0] bank queue depth
   * - 0x0100 + i
     - ``SINE[i]``
     - W
     - Quarter-wave table entry i (0 to 255): [15:0] sine and [31:16] difference to entry i+1,
       both unsigned
   * - 0x0200 + 8w + s
     - ``LINK[w][s]``
     - W
     - Bits [32s+31:32s] of transform word w (0 base, 1 to 7 links), s = 0 to 7
   * - 0x1000 + 1024p + i
     - ``TEMPLATE[p][i]``
     - W
     - Template point i of partition p: i = 0 to 511 for body 2p, 512 to 1023 for body 2p+1

``busy`` is high from the cycle an edge is accepted until its last result beat is taken and no
other edge is queued. ``ready`` is high once the grid clear after a core reset has finished.
Configuration registers (``SINE``, ``LINK``, ``TEMPLATE``) are write-only and read as zero. Other
addresses read as zero, a write to them has no effect, and either access sets ``ERROR[1]``. Writes
to read-only registers have no effect and set no error bit. Bits that the map does not name read as
zero. The sine table, link constants and templates are kept through either reset, and only the grid
is cleared.

Reserved-bit flag
-----------------

``ERROR[2]`` tells the host that it sent a record with a reserved bit set. Edges are counted as in
Clocks and resets, and a register access is performed at the ``clk`` edge at which the core takes
the register's value for ``reg_rdata`` and, for a write, applies it.

- A record accepted at ``clk`` edge N (``edge_valid`` and ``edge_ready`` high) with any of bits
  [255:245] not zero sets ``ERROR[2]`` at edge N+1. The record is processed exactly as one with
  those bits zero, and its tag and result are the same.
- The set needs no register access: it is taken in any cycle.
- ``ERROR[2]`` is sticky. A write to ``ERROR`` with bit 2 of the data at 1, performed at edge M,
  clears it at edge M unless a set lands at the same edge M, that is unless a record with a
  reserved bit was accepted at edge M-1. The set then wins and the bit stays 1. A set landing at a
  later edge sets the bit again.
- An access to ``ERROR`` performed at edge M returns the bit as it stood before edge M. For a record
  accepted at edge N, an access performed at edge N+2 or later returns ``ERROR[2]`` = 1, and one
  performed at edge N+1 or earlier returns its earlier value. A write that clears the bit therefore
  always returns it as 1, and a write that returns 0 in bit 2 has cleared nothing.
- A core reset clears the bit at edge R and holds it at 0 while it lasts. A record accepted at edge
  R-1 or R (the latter is discarded) leaves the bit at 0 after the reset. No record is accepted
  during the reset or until ``edge_ready`` rises after it, so the first access after release
  returns ``ERROR[2]`` = 0 unless a record with a reserved bit was accepted since.
- ``reg_rst_n`` does not change the bit.

Data formats
------------

- Sine: 16-bit signed, 15 fraction bits. A joint angle a has quadrant a[15:14] and offset
  o = a[13:0]. In quadrants 1 and 3 the offset is mirrored to ~o (ones' complement, 14 bits). With
  i = o[13:6] and f = o[5:0], the magnitude is min(sine[i] + ((diff[i] * f) >> 6), 0x7FFF), and the
  sign is negative in quadrants 2 and 3. cos(a) = sin(a + 0x4000).
- Transform word (256 bits): twelve 20-bit signed elements at [20e+19:20e], row-major
  R00 R01 R02 t0 R10 R11 R12 t1 R20 R21 R22 t2. Rotation elements have 18 fraction bits and
  translations are in voxels with 10 fraction bits. Bits [242:240] give the body and [243] marks the
  last pose of an edge. Words loaded through ``LINK`` use bits [239:0] only.
- Template point (32 bits): x [9:0], y [19:10], z [29:20], signed quarter voxels in the body frame,
  valid [30]. Bit 31 is ignored.

Computation
-----------

For an edge with P poses, pose k (0 to P-1) has joint angles q_j = start_j + ((d_j * f_k) >>> 16)
modulo 2^16, with d_j the signed 16-bit difference end_j - start_j and f_k = k * round(65536 / (P-1)).
The last pose (k = P-1) uses the end angles exactly. A one-pose edge uses the start angles.

Body transforms are chained as T_0 = LINK word 0 and T_b = (T_(b-1) x Rz(q_(b-1))) x L_b for
b = 1 to 7, with L_b = LINK word b. Rz(q) has rotation [[c, -s, 0], [s, c, 0], [0, 0, 2^18]] and zero
translation, with c and s the sine lookup's cos and sin of q shifted left by 3 to 18 fraction bits.
A product C = A x B of two transforms is, for each row i and column j,

- C.R[i][j] = sat20((sum over k of A.R[i][k] * B.R[k][j] + 2^17) >>> 18)
- C.t[i] = sat20(((sum over k of A.R[i][k] * B.t[k] + 2^17) >>> 18) + A.t[i])

where sat20 clamps to -2^19 .. 2^19 - 1.

A valid template point p of body b maps to voxel v_i = (sum over k of T_b.R[i][k] * p_k + (T_b.t[i] << 10)) >>> 20
for i = x, y, z. Points with any coordinate outside 0 to 63, and points with the valid bit low, set
nothing.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several points of one edge on one voxel or row
     - The voxel is set once. The order of sets is free and does not change the result.
   * - Sets of the next edge against the drain of the current one
     - The next edge's sets start only after every partition has finished its drain and clear,
       so the result of each edge holds only its own voxels.
   * - Configuration write while ``busy`` is high
     - No effect. ``ERROR[0]`` is set and the write is acknowledged at once, without the ten ``clk``
       cycles that a write performed while idle waits before its acknowledge. It is never performed
       again after a reset. ``busy`` is sampled in the core cycle in which the request is
       performed.
   * - Configuration write while ``busy`` is low and an edge arrives in the same cycles
     - The write is done in full before the edge's first pose is computed if the write's request was
       taken first. Otherwise it is rejected as above. Which comes first is free.
   * - Any access while ``busy`` is high
     - Answered without waiting for idle.
   * - ``ERROR`` write while ``busy`` is high
     - Performed, since it is not a configuration write.
   * - A record with a reserved bit accepted at edge N, and a write that clears ``ERROR[2]``
       performed at edge N+1
     - The set wins. The bit stays 1, and the write returns 0 in bit 2. A write performed at edge
       N+2 or later returns 1 in bit 2 and clears the bit.
   * - The same record, and a read of ``ERROR`` performed at edge N+1
     - The read returns the earlier value of bit 2. A read performed at edge N+2 or later returns 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` alone, at any time
     - ``edge_ready`` and ``result_valid`` are low after edge R. A record taken at edge R itself,
       if any, is discarded with all queued and in-flight edges and any partial result stream.
       ``STATUS``, ``EDGE_COUNT``, ``ERROR[1]`` and ``ERROR[2]`` clear. ``ERROR[0]`` is kept, so
       the host's next read of ``ERROR`` shows a configuration write that was rejected before the
       reset. After release the grid is cleared and ``edge_ready`` rises when ``ready`` does. The
       register port keeps running.
   * - ``rst_n`` with a register request waiting or being performed
     - A request that has not been performed by edge R is answered after release and the grid
       clear. A write that was waiting is then performed, since the block is idle. An access that
       was performed before edge R, other than a configuration write performed while idle, is
       answered without waiting for the release. Such a configuration write is acknowledged ten
       ``clk`` cycles after it is performed, and a reset inside those ten cycles makes it be
       performed again after release, which leaves the same configuration as one write.
   * - Request raised during ``rst_n`` or the grid clear after it
     - Its copy is taken after release, and it is answered once ``ready`` is high, so ``STATUS[1]``
       reads 1.
   * - ``rst_n`` with ``reg_ack`` high
     - ``reg_ack`` and ``reg_rdata`` hold until the host lowers ``reg_req``, and the transfer
       completes normally.
   * - ``reg_rst_n`` alone, at any time
     - ``reg_ack`` and ``reg_rdata`` are low after its edge R. A request that has not been
       acknowledged is cancelled, even if the core had taken it and was waiting for ``ready``. The
       core can still perform such a request up to three ``clk`` cycles after edge R, and a write
       so performed stays performed, as does one performed before edge R. Later than that the
       request is never performed. The core keeps running, and every register keeps its value,
       ``ERROR[0]`` included.
   * - First access after ``reg_rst_n`` ends
     - Served normally. A request held high through the reset is taken as a new request after
       release. An acknowledge is given only to a request that has been high since the core took
       its copy, so an old request never acknowledges a new one.
   * - Both resets together
     - Both outcomes above. When both are low together for 25 ns or more, ``ERROR[0]`` clears as
       well. A core reset that ends before ``reg_rst_n`` falls, or begins 25 ns or more after it
       rises, keeps ``ERROR[0]``. At power-up both resets must be held low together in this way,
       because no other reset reaches ``ERROR[0]``. After release the first access is served once
       ``ready`` is high.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Selects ``rst_n`` and ``reg_rst_n`` directly in place of the synchronized resets.
   * - ``scan_in``
     - in
     - 84
     - Chain inputs: [16p+c] chain c of partition p, [83:64] the top's own chains.
   * - ``scan_out``
     - out
     - 84
     - Chain outputs, in the same order.

In functional use ``scan_en`` and ``test_mode`` are 0. Chain 83 holds the ``reg_clk`` flops and the
others the ``clk`` flops. The reset synchronizers are on no chain.
