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
