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
