The stock top's port registers' window: the window round as a step of make signoff
===================================================================================

The clean ``make signoff`` gave SIGNOFF PASS on the stock top, but the project's own check of
the port registers' window failed: 90 of the 1,062 ``edge_*`` and ``result_*`` port registers sat
more than 15 ps from the published insertion at SS, and 1 at FF (``signoff/pending``,
``clock_reference``, since removed). The stock flow had no round of its own for the window; the
kit-update ECO had one, and met the target. This record gives the round that the stock flow now
runs, ``window-top`` in ``flow/flow.mk``, and the run that made it, a step of ``make signoff``
taken up at commit a0a542c on the clean build.

The miss
--------

``make clock-skew`` in the own checks of the clean build (``build/make_signoff/own-checks.log``,
commit c83f802):

::

    FAIL clock reference: 90 port registers outside the window at SS
    port registers: 1062, offset -17.6 to 4.3 ps from the figure (window 15 ps)
    FAIL clock reference: 1 port registers outside the window at FF
    port registers: 1062, offset -6.7 to 15.5 ps from the figure (window 15 ps)

The early registers at SS are the edge input's skid and head registers on leaves 16 to 25, 69,
132 to 135 and 140, 11.4 to 17.6 ps before the figure; the late one at FF is a drain merge result
register, alone on leaf 129. The leaves were balanced on the flow's estimated clock wires; the
spine's long clock wires keep their delay at FF, while the partitions' cells, most of the
figure, are nearly twice as fast there.

The round
---------

``window-top`` runs after the top ECO and before the top's sign-off run. It is the window stage
that the kit-update ECO already runs after its route (``clock-window-top``):

- sign-off's extraction of the routed top (``signoff run signoff/voxelizer.toml --only
  parasitics``), the partition's sign-off netlist and extraction, and the partition extracted
  under the top's straps in each orientation;
- flat measurements at SS and FF side by side (``flow/lib/clock_window.tcl``), then one flavour
  step of each leaf outside the window, or of the fanout-one delay buffer that drives it, slower
  for an early leaf and faster for a late one (``flow/lib/clock_window.py``), for at most five
  rounds;
- the swaps on the routed database (``flow/lib/clock_window_apply.tcl``): a flavour twin has
  the same footprint and pins, so every wire stays, and only the final report and GDS are
  written again;
- the setup mend by threshold swaps on every endpoint under 3 ps at SS, checked for hold at FF
  with a floor of 2 ps (``flow/lib/eco_vt_setup.tcl``, ``flow/lib/eco_vt_setup_hold.tcl``).

Its done file keeps the digests of the top ECO's record, of the round's scripts and settings and
of its output, and the top ECO's guard takes the round's output on its own output as current, so
that a later ``make signoff`` redoes neither.

The run
-------

``make signoff`` at commit a0a542c, step ``window-top``, 36 min
(``build/make_signoff/window-top.log``):

::

    clock_window SS: figure 509.5 ps, 1062 port registers on 45 leaves, -17.6 to 4.3 ps, 90 outside 15 ps
    clock_window FF: figure 338.6 ps, 1062 port registers on 45 leaves, -6.7 to 15.5 ps, 1 outside 15 ps
    clock_window: clkbuf_leaf_129_clk_spine_regs (1 port registers, SS +4.3 to +4.3 ps, FF +15.5 to +15.5 ps): faster, to ('SL', 'L')
    clock_window: clkbuf_leaf_19_clk_spine_regs (15 port registers, SS -17.6 to -16.4 ps, FF +0.1 to +1.5 ps): slower, to ('R', 'L')
    clock_window: 16 leaves moved, 0 left, 16 swaps in all
    clock_window SS: figure 509.7 ps, 1062 port registers on 45 leaves, -12.5 to 3.0 ps, 0 outside 15 ps
    clock_window FF: figure 338.7 ps, 1062 port registers on 45 leaves, -5.2 to 14.8 ps, 0 outside 15 ps
    clock_window: clkbuf_leaf_129_clk_spine_regs (1 port registers, SS +1.7 to +1.7 ps, FF +14.8 to +14.8 ps): faster, to ('SL', 'SL')
    clock_window SS: figure 509.6 ps, 1062 port registers on 45 leaves, -12.5 to 3.1 ps, 0 outside 15 ps
    clock_window FF: figure 338.7 ps, 1062 port registers on 45 leaves, -5.2 to 13.8 ps, 0 outside 15 ps
    clock_window: left clkbuf_leaf_129_clk_spine_regs (1 port registers, SS -2.1 to -2.1 ps, FF +13.8 to +13.8 ps): at the fast end of its ladder
    clock_window: 17 cells swapped
    eco: 0 endpoints under 3.0 ps of setup at SS

Fifteen early leaves had their delay buffer taken from BUFx12f LVT to RVT, which moved the
earliest port register at SS from -17.6 to -12.5 ps, and the late leaf 129 had its delay buffer
and its leaf buffer taken to SLVT, from +15.5 to +13.8 ps at FF. No setup
endpoint fell under 3 ps, so the mend swapped nothing.

Result
------

The top's sign-off run that followed (``signoff run signoff/voxelizer.toml``, 53 min) gives
**SIGNOFF PASS**, 30 checks passed:

::

    setup/func/SS  pass  0.005642 ns (at least 0), edge_valid to u_front_end.u_edge_input.skid_record[198]$_DFFE_PP_/D
    hold/func/FF   pass  0.004102 ns (at least 0), u_front_end.u_edge_input.head_record[4]$_DFFE_PP_/QN to u_front_end.u_edge_input.u_edge_queue.u_ram/wd_in[4]
    slew/func/TT   pass  47.531 ps (at most 60), u_drain_merge.row_entry[1631]$_DFFE_PP_/CLK; 0 of 6804 pins over

and the own checks pass, every one (``make -k own-checks``, exit 0):

::

    flat setup SS: WNS 20.7 ps, TNS 0.0 ps, 0 failing endpoints
    flat hold FF: WNS 4.1 ps, TNS 0.0 ps, 0 failing endpoints
    clk published insertion 509.6 ps at SS: mean over 23893 registers without derate
    port registers: 1062, offset -12.5 to 3.1 ps from the figure (window 15 ps)
    clk insertion 558.5 ps (limit 580), skew 44.2 ps (limit 100) over 23893 registers
    PASS clock reference SS
    clk published insertion 338.7 ps at FF: mean over 23893 registers without derate
    port registers: 1062, offset -5.2 to 13.8 ps from the figure (window 15 ps)
    PASS clock reference FF

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the round (commit c83f802)
     - After it (commit a0a542c)
   * - Port registers outside the window, SS and FF
     - 90 and 1
     - 0 and 0
   * - Offsets from the published insertion at SS
     - -17.6 to +4.3 ps (509.5 ps)
     - -12.5 to +3.1 ps (509.6 ps)
   * - Offsets at FF
     - -6.7 to +15.5 ps (338.6 ps)
     - -5.2 to +13.8 ps (338.7 ps)
   * - Setup at SS, sign-off
     - +3.0 ps
     - +5.6 ps (the same path)
   * - Hold at FF, sign-off
     - +2.7 ps
     - +4.1 ps (the same SRAM write path)
   * - Clock slew at TT
     - 48.4 ps
     - 47.5 ps
   * - Flat setup at SS, flat hold at FF
     - +20.7 ps, +2.7 ps
     - +20.7 ps, +4.1 ps
   * - Insertion and skew at SS
     - 558.5 ps, 44.2 ps
     - 558.5 ps, 44.2 ps
   * - IR drop, VDD and VSS; power at TT
     - 1.14%, 1.19%; 214.6 mW
     - 1.14%, 1.19%; 214.6 mW

The edge input's registers, now clocked later, sit at both ends of the worst paths: the worst
setup path ends on one of them (``skid_record[198]``, from the ``edge_valid`` port) and gained
2.7 ps, and the worst hold path starts at one (``head_record[4]``, into the edge queue's SRAM)
and gained 1.4 ps. The kit-update ECO starts from this database, so
its figures moved too (``runs/top_kit_eco.rst``).
