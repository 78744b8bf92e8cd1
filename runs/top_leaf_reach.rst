Clock slew at the top: registers at the far end of a long leaf
==============================================================

The clean ``make signoff`` rebuilt the top against the rebuilt partition's views, and its first
sign-off run failed one check of thirty, the clocks check, on clock slew at TT alone. This record
traces the cause on the sign-off run's own extraction and gives the mend, which the top ECO now
makes (``flow/lib/eco_top.tcl``, ``ECO_LEAF_SLEW``).

The failure
-----------

The sign-off run of the stock top (``build/signoff/voxelizer``, ``signoff run
signoff/voxelizer.toml``):

::

    slew/func/TT   fail  64.431 ps (at most 60), u_front_end.u_edge_input.head_record[61]$_DFFE_PP_/CLK; 6 of 6804 pins over
    slew/shift/TT  fail  64.431 ps (at most 60), u_front_end.u_edge_input.head_record[61]$_DFFE_PP_/CLK; 6 of 6804 pins over

Every other check passed, DRC and LVS among them, with setup +1.5 ps at SS and hold +2.7 ps at
FF.

The cause
---------

A timing session at TT on the run's ``parasitics/TT.spef`` and ``layout/final.v`` read leaf 19
of the register tree, ``clknet_leaf_19_clk_spine_regs``, driven by a BUFx24 at (8.3, 175.2) um
with 21.4 ps of slew at its output. Sixteen of its 22 loads sit within 4 um of it and read 22 to
30 ps of slew. Six edge input registers, ``head_record[5, 9, 10, 11, 60, 61]``, sit at
x = 47.7 um, 40 um east, and read 63.2 to 64.4 ps; the net carries 3.25 kOhm of resistance in
all, 18.4 fF of wire. The slew is the wire's: the same six pins read 62.1 to 63.5 ps at FF.
The placement database after the tree (``4_cts.odb``) already hangs them on leaf 19, so the
tree builder's sink clustering gave the leaf these far registers; no later step moved them.
Leaf 20's driver sits at (50.7, 172.5) um, 3 to 5 um from them.

Over all 175 leaves, leaf 19 is the only one above 60 ps. The next highest pins read 48.4 ps
(leaf 129) and 45.9 ps (leaf 57); leaves 24, 93 and 105 reach 37 to 47 um from their drivers
with 30 to 42 ps.

The mend
--------

The top ECO, on sign-off's extraction at FF, takes every register whose clock pin reads more than
``ECO_LEAF_SLEW`` (50 ps, 10 ps under the limit and above every other pin) and moves it to the
leaf of the same tree whose driver lies nearest to it, within ``ECO_SKEW_RADIUS`` (20 um). A leaf
of the same tree carries the same root in its name, so no register changes clock or clock gate.
Each move then gets the hold mend that the port-register moves already had: every endpoint of
the register's own paths within the 10 ps margin gets delay cells ahead of the load pin that
leads to it. In the ECO session of the clean run:

::

    eco: 6 register clock pins over 50 ps of slew at FF
    eco: u_front_end.u_edge_input.head_record\[10\]$_DFFE_PP_ clock slew 63.0 ps, leaf driver 3.1 um away
    eco: u_front_end.u_edge_input.head_record\[10\]$_DFFE_PP_ from clknet_leaf_19_clk_spine_regs (375.8 ps) to clknet_leaf_20_clk_spine_regs (351.1 ps)
    eco: u_front_end.u_edge_input.head_record\[5\]$_DFFE_PP_ hold through QN -23.5 ps (moved wire not yet extracted)
    eco: u_front_end.u_edge_input.head_record[9]$_DFFE_PP_/SI after 1 HB4xp67_ASAP7_75t_R, the last at u_front_end.u_edge_input.head_record[9]$_DFFE_PP_/SI, hold 17.7 ps (new wires not yet extracted)
    eco: 5 delay cells added
    eco: wires of 11 nets destroyed

The six registers arrive about 25 ps earlier at FF on leaf 20 than at the end of leaf 19. Two
scan links (``head_record[5]`` into ``head_record[9]``, ``head_record[60]`` into
``head_record[61]``) and three writes into the edge queue's SRAM fell within the hold margin and
got one HB4xp67 each; the write paths had 300 to 570 ps of setup at SS before the move.

Result
------

The ECO's route left 0 faults, and the sign-off run of the mended top (``signoff run
signoff/voxelizer.toml``, taken up by ``make signoff`` at commit 15ea2c2) gives **SIGNOFF PASS**,
30 checks passed:

::

    slew/func/TT   pass  48.441 ps (at most 60), u_drain_merge.row_entry[1631]$_DFFE_PP_/CLK; 0 of 6804 pins over
    setup/func/SS  pass  0.002953 ns (at least 0), edge_valid to u_front_end.u_edge_input.skid_record[198]$_DFFE_PP_/D
    hold/func/FF   pass  0.002673 ns (at least 0), u_front_end.u_edge_input.head_record[4]$_DFFE_PP_/QN to u_front_end.u_edge_input.u_edge_queue.u_ram/wd_in[4]

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the mend
     - After
   * - Clock slew at TT, worst pin
     - 64.4 ps, 6 of 6,804 pins over 60 ps
     - 48.4 ps (leaf 129), none over
   * - Setup at SS
     - +1.5 ps
     - +3.0 ps
   * - Hold at FF, both modes
     - +2.7 ps
     - +2.7 ps (the same SRAM write path, untouched)
   * - Hold at SS
     - +7.1 ps
     - +7.2 ps
   * - Port skew at FF
     - 27.7 ps of 45.5 ps
     - 27.8 ps
   * - Placed cells
     - 41,339
     - 41,344 (five delay cells)

Before its run, the clocks and slack checks alone were run on the mended database into a scratch
folder (``--only clocks,slack``) and read the same figures.
