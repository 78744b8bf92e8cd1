Clock branch wires at the top: delay buffers moved and rerouted
===============================================================

After the kit-update ECO on route 7 (``runs/top_kit_eco.rst``), 94 stream port registers sat more
than 15 ps from the published insertion at FF, all on the edge input's leaves 19 and 24 to 27,
while the same leaves sat early at SS. This record traces the cause on that database and tries a
third mend after the flavour steps and the delay-buffer removals: moving the delay buffers at the
end of the long clock wire and routing that wire again. The trials ran in scratch variants of the
routed top (``moves_trial``, from the ECO's signed-off database), not in the ECO itself.

The cause
---------

A flat session at SS and at FF on the ECO's window extraction (the window stage's inputs) walked
each late leaf's clock path up to the trunk and split every stage into the wire into it and the
cell's own delay. Leaf 25, with the ECO's flavours:

::

    stage                                          SS wire  SS cell   FF wire  FF cell
    clkbuf_leaf_25_clk_spine_regs (SL)                 0.2     26.4       0.2     17.5
    clkbuf_leaf_25_..._delay_1_06416 (BUFx12f SL)     31.2     22.8      33.6     14.4
    clkbuf_4_0__f_clk_spine_regs                       9.3     38.9       9.1     23.1
    clkbuf_2_0_0_clk_spine_regs                       28.8     46.8      29.0     27.7

The wire into the delay buffer is 31 ps at SS and 34 ps at FF, where the cells below it are
nearly twice as fast at FF. Leaves 24, 26 and 27 read the same (30 to 32 ps at SS, 32 to 35 ps at
FF), and leaf 19 has 39 ps at SS into its first delay buffer. All of them hang on one net,
``clknet_4_0__leaf_clk_spine_regs``: its driver sits at x = 47.4 um, and seven of its ten loads,
the delay buffers of leaves 16 to 19 and 24 to 27, at x = 3.7 to 6.6 um along the west edge, from
y = 158 to 199 um. A flavour step moves a leaf about 6 ps at SS and under 2 ps at FF, so no
flavour can move such a leaf earlier at FF without moving it as far earlier at SS.

The mend and its selection
--------------------------

``flow/lib/clock_window.tcl`` now also writes, for each leaf, its chain of fanout-one buffers up
to the first cell that drives more than one pin, with the wire delay into each. With ``--chains``
and ``--moves``, ``flow/lib/clock_window.py`` (in the removal mode that runs before the ECO's
route) picks, for every leaf still late at FF after the removals, the chain buffer with the
longest input wire when that wire is at least 15 ps at FF. On the stock top on the new RC (the
measurement that the ECO's removals came from, run again with the chains), it chose the same four
removals as the ECO and these five moves:

::

    clock_window: move clkbuf_leaf_19_clk_spine_regs (29 port registers): FF +20.0 to +24.1 ps, SS +8.5 to +12.5 ps; clkbuf_leaf_19_clk_spine_regs_delay_1_06414 at the end of 29.1 ps of wire at FF
    clock_window: move clkbuf_leaf_24_clk_spine_regs (40 port registers): FF +13.0 to +17.5 ps, SS -4.2 to +0.1 ps; clkbuf_leaf_24_clk_spine_regs_delay_1_06413 at the end of 31.0 ps of wire at FF
    clock_window: move clkbuf_leaf_25_clk_spine_regs (40 port registers): FF +14.3 to +18.8 ps, SS -3.0 to +1.4 ps; clkbuf_leaf_25_clk_spine_regs_delay_1_06416 at the end of 32.2 ps of wire at FF
    clock_window: move clkbuf_leaf_26_clk_spine_regs (40 port registers): FF +14.7 to +18.0 ps, SS -2.8 to +0.4 ps; clkbuf_leaf_26_clk_spine_regs_delay_2_06669 at the end of 32.8 ps of wire at FF
    clock_window: move clkbuf_leaf_27_clk_spine_regs (36 port registers): FF +14.6 to +21.5 ps, SS -3.2 to +3.5 ps; clkbuf_leaf_27_clk_spine_regs_delay_1_06417 at the end of 33.0 ps of wire at FF
    clock_window: 5 delay buffers to move

Each buffer is put at the midpoint between its driver and its own place, legalized with every
other cell held, and its two nets lose their wires, which the ECO route wires again
(``flow/lib/clock_moves.tcl``, ``move_to_wire_midpoint`` in ``flow/lib/eco_kit_common.tcl``).

Trial on the ECO's database
---------------------------

``make -f flow/kit/kit.mk clock-moves-kit-top KIT_TOP_VARIANT=moves_trial`` with those five
buffers. The rows of the edge input between the driver and the west edge are full, so the
legalizer left each buffer within 5 um of where it was, not at the midpoint:

::

    clock_moves: clkbuf_leaf_25_clk_spine_regs_delay_1_06416 (BUFx12f_ASAP7_75t_SL) from (4.05, 189.54) towards (25.89, 179.82), its driver clkbuf_4_0__f_clk_spine_regs at (48.22, 170.24)
    clock_moves: clkbuf_leaf_25_clk_spine_regs_delay_1_06416 legalized at (8.91, 179.01)
    eco: detailed route left 0 faults
    clock_moves: 5 delay buffers moved

The new route of the shared branch net still took the wire into the five buffers from about
34 ps to 19.2 to 20.7 ps at FF. Measured flat, before any flavour step:

::

    clock_window SS: figure 532.8 ps, 1062 port registers on 44 leaves, -26.1 to 9.6 ps, 208 outside 15 ps
    clock_window FF: figure 358.1 ps, 1062 port registers on 44 leaves, -6.2 to 15.5 ps, 8 outside 15 ps

The west leaves were now early at SS (leaves 24 to 27 at -26 to -19 ps) and inside at FF, which
is what flavour steps mend. The window stage's rounds (``clock-window-kit-top``) then made 13
flavour swaps on eight leaves, most of them slower:

.. list-table::
   :header-rows: 1

   * - Round
     - Outside at SS
     - Outside at FF
     - Offsets at SS (ps)
     - Offsets at FF (ps)
   * - ECO as signed off (``runs/top_kit_eco.rst``)
     - 0
     - 94
     - -13.7 to +8.1
     - -6.3 to +24.2
   * - after the moves and their route
     - 208
     - 8
     - -26.1 to +9.6
     - -6.2 to +15.5
   * - flavour round 1
     - 165
     - 0
     - -22.0 to +7.2
     - -6.2 to +14.8
   * - flavour round 2
     - 42
     - 0
     - -16.5 to +7.2
     - -6.2 to +13.7
   * - flavour round 3
     - 0
     - 0
     - -13.0 to +7.1
     - -6.2 to +13.7

The setup mend after the rounds found no endpoint under 3 ps of setup at SS.
The sign-off command's timing groups on the trial's database (``--only parasitics,timing`` with
the ECO configuration, on its own extraction of the result) pass:

::

    PASS  slack        36 of 36 items passed
    figures: period_ns=0.909 setup_slack_ns=0.008113 hold_slack_ns=0.001671 timed_endpoints=32164

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO as signed off
     - Trial after the moves, rounds and mend
   * - Worst setup at SS
     - +10.1 ps
     - +8.1 ps
   * - Worst hold at FF
     - +9.4 ps
     - +1.7 ps (``head_record[14]`` into the edge queue's SRAM)
   * - Port registers outside the window, SS and FF
     - 0 and 94
     - 0 and 0

Hold fell because the edge input's registers are now earlier at FF against the edge queue's
SRAM, whose clock did not move; in the trial the moves came after the ECO's hold repair. In the
ECO itself the moves are made in its own round, ahead of its repair (``KIT_CLOCK_MOVES`` in
``flow/lib/eco_kit.tcl``), so the repair sees them. The trial was not run through the full
sign-off command, and the project's own window check was not run on it: the figures above are
the window stage's flat measurement and the sign-off command's timing groups.

The stock top
-------------

``clock-round-top`` (``flow/flow.mk``) gives the stock top the same round on the stock kit:
sign-off's extraction, the removal and move measurement, a repair round with ECO_STOCK_KIT = 1
that makes them and routes their nets, the flavour rounds and the setup mend. Its first step was
run on a copy of route 7 after its top ECO (the signed-off stock database, in a scratch variant
``stock_window_trial``, ``make -f flow/Makefile clock-round-removals``). The measurement repeats
the stock own check's figures exactly and chooses four removals and four moves:

::

    clock_window SS: figure 524.7 ps, 1062 port registers on 44 leaves, -19.2 to 11.4 ps, 164 outside 15 ps
    clock_window FF: figure 352.8 ps, 1062 port registers on 44 leaves, -9.2 to 23.0 ps, 213 outside 15 ps
    clock_window: remove clkbuf_leaf_16_clk_spine_regs (40 port registers): ... without clkbuf_leaf_16_clk_spine_regs_delay_2_06674 (16.9 ps at SS, 10.2 ps at FF) SS -16.6 to -12.5, FF +1.4 to +5.7
    clock_window: remove clkbuf_leaf_17_clk_spine_regs (40 port registers): ... SS -14.0 to -10.1, FF +4.0 to +8.1
    clock_window: remove clkbuf_leaf_18_clk_spine_regs (40 port registers): ... SS -10.7 to -8.2, FF +7.1 to +9.9
    clock_window: remove clkbuf_leaf_19_clk_spine_regs (29 port registers): ... SS -9.5 to -5.7, FF +8.6 to +12.7
    clock_window: 4 delay buffers to remove
    clock_window: move clkbuf_leaf_24_clk_spine_regs (40 port registers): FF +11.9 to +16.3 ps, SS -5.3 to -1.0 ps; clkbuf_leaf_24_clk_spine_regs_delay_1_06413 at the end of 30.4 ps of wire at FF
    clock_window: move clkbuf_leaf_25_clk_spine_regs (40 port registers): FF +13.2 to +17.6 ps, SS -4.1 to +0.2 ps; clkbuf_leaf_25_clk_spine_regs_delay_1_06416 at the end of 31.5 ps of wire at FF
    clock_window: move clkbuf_leaf_26_clk_spine_regs (40 port registers): FF +13.6 to +16.9 ps, SS -3.8 to -0.8 ps; clkbuf_leaf_26_clk_spine_regs_delay_2_06669 at the end of 32.1 ps of wire at FF
    clock_window: move clkbuf_leaf_27_clk_spine_regs (36 port registers): FF +13.6 to +20.2 ps, SS -4.2 to +2.4 ps; clkbuf_leaf_27_clk_spine_regs_delay_1_06417 at the end of 32.3 ps of wire at FF
    clock_window: 4 delay buffers to move

The rest of the round (its repair and route, the flavour rounds and the mend) was not run, and
``clock-round-top`` is not a step of ``make signoff``. The stock flow later took the flavour
rounds and the setup mend alone, without removals, moves or a new route, as ``window-top``
after the top ECO; on the clean build that left every port register inside the window at SS and
FF (``runs/top_window.rst``).
