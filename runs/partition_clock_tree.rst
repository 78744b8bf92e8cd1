Partition clock tree
====================

The first tree put the five SRAMs on a tree of their own, the tool's default for macros. Their
clock then arrived far from the registers' and hold repair ran out of buffers:

::

    [ERROR RSZ-0060] Max buffer count reached.

with -61 ps of hold left at 5,624 buffers. Every scan-chain link needs a hold buffer too.

We now disconnect the SRAM clock pins before the tree and join each to the nearest ungated leaf
of the register tree afterwards, and allow repair up to 50% of the instances. The second run
completes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree 1
     - Tree 2
   * - Hold at FF
     - -61 ps, stopped
     - -27.4 ps at the SRAMs
   * - Setup at SS
     - not reached
     - -5.9 ps, TNS -42.6 ps
   * - Register latency
     - not reached
     - 193 to 204 ps (budget 220)
   * - Utilization
     - not reached
     - 56%

The SRAM clock still arrives 448 ps after the port, so hold at the SRAMs is the next fix, and
the bank-queue clock-gate enables are the setup misses. Not run: routing and sign-off timing.
