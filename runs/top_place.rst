Top placement
=============

The top synthesizes to 39,835 cells against the statement of work's estimate of 16,000. The
east half alone (crossbar of 16 four-entry lanes, 2,048 drain-buffer flops) is about 17,400
cells and the front end about 14,500. The locked planned size is 32,000 cells with a bar of 1.5
times that, so the count passes the size bar but the estimate is missed, and no function was cut.

The die is 273.35 x 357.48 um with the four partitions at SW R0, SE MY, NW MX and NE R180. The
floorplan check passes outline, macros, keep-outs, pins, partition placement and layers, and
fails chain length: with 11 ``clk`` chains the top's 6,711 ``clk`` flops give 610 a chain. The
top now has 19 ``clk`` chains and one ``reg_clk`` chain (84 scan ports), which the next run
must confirm.

Placement reads:

::

    tns max -1360240.62
    wns max -1417.53
    Design area 79013 um^2 81% utilization.

The failing paths all cross into the partitions, whose timing views come from a placement
without a clock tree and so carry about 1.5 ns of clock arrival. The top's own register paths
have +27.8 ps left, and hold at FF is -11.5 ps at the edge-queue SRAM. Paths between the top
and the partitions are therefore not judged yet.

Second placement
----------------

With the partition at a queue depth of 4 the die shrank to 258.23 x 342.36 um. The first try of
the floorplan check on it failed one macro rule:

::

    FAIL macros: 1 problems
        u_front_end.u_sine_lookup.u_sine_table.u_ram has
        u_front_end.u_transform_unit.u_transform_buffer.u_ram within 8 um of its pin edge

The sine table moved from x = 70 to x = 62, which leaves 13.5 um before the transform buffer, and the check
then passes every rule, with 19 ``clk`` chains of 353 to 354 flops and the ``reg_clk`` chain of 83.
Placement reads WNS -1,520.3 ps, again on the paths into the partitions' clockless views. The
top's own register paths have +12.0 ps. One real miss showed up: ``result_ready`` (360 ps of
input delay) reached the 32-bit ``EDGE_COUNT`` increment through 14 levels, -198.8 ps. The count
now follows a registered copy of the last beat's handshake, one cycle later, which moves the
increment off the port path. That change has not been placed yet.

Place 4 and 5
-------------

Place 4 is route 4's placement, with the chain ports at the spine ends. With ideal clocks the top's
own register paths have +64.5 ps, and the worst path is an input:

::

    410.0  410.0 v input external delay
     80.8  519.1 v input338/Y (HB3xp67_ASAP7_75t_L)
    ...
    117.8 1014.0 v _66585_/Y (XNOR2x2_ASAP7_75t_R)
     23.8 1037.8 ^ _66586_/Y (NOR2x1_ASAP7_75t_R)
                 -199.7   slack (VIOLATED)   edge_valid to u_edge_input.queue_count[8]

Two causes show in it. ``accept`` entered the queue counter's adder, and its full test then fed
``edge_ready``. And ``buffer_ports`` had taken HB3xp67 as the port buffer, the smallest buffer
left usable once the HB delay cells were freed for hold. The edge input now forms both counts
from registers and lets ``accept`` select between them (commit 20d914f), and the top's port
buffers are BUFx4f. Place 5 is that commit with the route-3 partition views:

.. list-table::
   :header-rows: 1

   * - Worst placed path at SS, ideal clocks
     - Place 4
     - Place 5
   * - ``edge_valid`` to ``edge_ready``
     - -198.4 ps
     - -23.0 ps
   * - ``edge_valid`` to ``queue_count[8]``
     - -199.7 ps
     - met
   * - TNS
     - -16,931 ps
     - -241.9 ps

A first try without the keep on the two counts, and still with HB3xp67 port buffers, read
-73.6 ps: synthesis had folded ``accept`` back into the adder as a carry.
