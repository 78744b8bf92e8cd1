Hold mend at SS after the clock moves
=====================================

``make signoff`` at commit 3b22ab0, run to its end from a clean checkout on two machines, failed
the stock top's sign-off on two items alone:

- ``hold/func/SS``: -5.406 ps, ``u_front_end.u_transform_unit.link_value[7]`` (QN) into the scan
  input of ``u_front_end.u_transform_broadcast.broadcast_word[147]``, 1 of 15,692 endpoints;
- ``hold/shift/SS``: the same path and slack, 1 of 15,694 endpoints.

No step after the clock round's repair looks at hold at SS: the round's flavour steps and setup
swaps are checked for hold at FF alone, and the port hold mend sees FF alone. This record is of
the mend at SS that now ends ``porthold-top`` and ``porthold-kit-top`` (``flow/lib/eco_ss_hold.tcl``)
and of its trial. The top's database of that pass was not at hand here, so the mend has not run
on either top, and the miss above stands until a pass runs it.

The mend
--------

After the port hold mend at FF, one session at SS alone for each sign-off mode (``func``, then
``shift``) reads sign-off's extraction of the round's output and the constraints that sign-off's
SS run of that mode wrote out. Every endpoint under 5 ps of hold at SS gets HB1xp67 delay cells,
one at a time and at most three, ahead of the last cell input on its worst hold path, or at the
endpoint where no other cell lies between the launching register and the endpoint (as on the
path above). A cell that takes the worst setup path through it under 3 ps at SS is taken out
again and the endpoint is listed as left with its slack. The new cells are legalized alone and
routed (``flow/lib/eco_route.tcl``); a session that keeps no cell leaves the database as it was
and routes nothing. The step's done file now also keeps the digests of the new script and its
settings.

Units of sign-off's constraints
-------------------------------

Sign-off writes its effective constraints with times in ns (``create_clock -period 0.909000``,
``set_clock_uncertainty -hold 0.008000``), and a session of the flow has the kit's ps as its
command units. Read as they are, on the stock partition of this pass, the session's worst setup
at SS was -863.9 ps (a clock period of 0.909 ps) and its worst hold at SS 27.0 ps without the 8 ps
hold uncertainty. The mend's session therefore reads the file with the command units in ns and
stops when any clock's period is under 100 ps; with the file read so, the same session read
setup +10.7 ps and hold +19.0 ps at SS, sign-off's own figures for that database (setup
+10.678 ps, and +19.0 ps from ``xform_word[32]`` into ``u_pose_control.next_first[32]`` in its
SS hold report). With the units read as before, the stop fired: ``eco: clock clk has a period of
0.909000 ps: the constraints' units were misread``.

The port hold mend at FF reads its constraints the same way as before and so drops the 8 ps hold
uncertainty; it is left as it is and listed in the README.

Trial on the stock partition
----------------------------

On a scratch copy of the stock partition of ``make signoff`` at 3b22ab0 (SIGNOFF PASS, 29 checks,
setup +10.7 ps, hold +5.3 ps at FF), with sign-off's extraction and constraints of that database
(``signoff run --only parasitics,slack``) and two threads. The partition holds no endpoint under
5 ps of hold at SS (its least is 19.0 ps), so the trial raised the margin to 24 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Dry run, func, margin 24 ps
     - 13 endpoints listed: 12 ``u_pose_control.next_first``/``next_second`` registers from
       ``xform_word`` (19.0 to 23.9 ps), each first cell ahead of the inverter between them, and
       ``open_mask[9]`` of bank 0 from the port ``scan_in[0]`` (22.2 ps), its cell at the scan
       input since the only cell between is the port's buffer
   * - Mend, func, margin 24 ps, setup margin 3 ps
     - 11 cells kept, 0 endpoints left: hold 19.0 to 40.8 ps at the worst endpoint, setup through
       the cells 154.8 to 693.6 ps; ``next_second[32]`` and ``next_second[13]`` rose with the cell
       ahead of their shared inverter; 22 nets' wires destroyed, detailed route 0 faults, 47 min
       at two threads
   * - Sign-off on the mended copy (``signoff run --only parasitics,slack``)
     - both items pass; setup +10.725 ps (from +10.678), hold +6.3 ps at FF (from +5.3); least
       hold at SS in func +24.4 ps, as the session read before the route
   * - Mend with the setup margin at 700 ps, to see the take-back
     - 13 endpoints left, each cell taken out again; no cell kept, the database copied unchanged,
       no route

Dry run on the stock top
------------------------

On a scratch copy of the stock top of the same pass at the end of ``finish-top`` (before its ECO,
window round and clock round), with sign-off's extraction and constraints of that database
(``signoff run --only parasitics,slack``, both items pass, setup +10.016 ps, hold +5.082 ps), the
session in dry-run mode at four threads with the margin at 15 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Session
     - Sign-off's SS hold report
   * - ``func``
     - setup +10.0 ps, least hold +12.2 ps; 1 endpoint under 15 ps,
       ``broadcast_word[86]`` scan input from ``link[5][16]``, its cell at the scan input
     - least hold +12.2 ps on the same path
   * - ``shift``
     - least hold +27.6 ps; 0 endpoints under 15 ps; the check into ``broadcast_word[86]``'s
       scan input reads as unconstrained
     - least hold +12.2 ps on the same path

So the ``func`` session reads the front end's scan links as sign-off does, and a cell that it puts
at a scan input serves both modes, as the miss at 3b22ab0 (the same path and slack in both modes)
needs.

Liberty of the session
----------------------

The ``shift`` session of the dry run above read the kit's own sequential Liberty, while sign-off
reads its own copies of those views, which drop the clock gates' ``when`` on the clock arc (the
only difference between the two files, 10 lines in each). In shift mode ``test_mode`` holds every
clock gate's SE at 1, and with the kit's view OpenSTA passes no rising edge through such a gate,
so every register behind one read as unconstrained in the session. The session now reads the
Liberty list of sign-off's run of its mode at SS, from the ``sta.tcl`` that the run wrote beside
the constraints, and stops when that file, its list or a listed file is missing. The same dry run
on the same copy, with the same margin and two threads:

.. list-table::
   :header-rows: 1

   * - Mode
     - Session
     - Sign-off's SS reports
   * - ``func``
     - setup +10.0 ps, least hold +12.2 ps; 1 endpoint under 15 ps, ``broadcast_word[86]`` scan
       input from ``link[5][16]``
     - setup +10.016 ps, hold +12.2 ps on the same path
   * - ``shift``
     - setup +649.1 ps, least hold +12.2 ps; 1 endpoint under 15 ps, the same path
     - setup +649.1 ps, hold +12.2 ps on the same path

With the ``sta.tcl`` taken away from beside the constraints, the session stopped: ``eco: sign-off
wrote no .../timing/shift/SS/sta.tcl beside the constraints``.

On the stock top in ``make signoff``
------------------------------------

``make signoff`` at commit 45228a3, taken up on the build folder of the pass begun at 3b22ab0
(every step through ``window-top`` found current), ran ``round-top`` and then ``porthold-top``
with this mend. The figures are from ``build/make_signoff/porthold-top.log`` and
``top-signoff.log`` of that pass.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off's extraction and slack on the clock round's output (``signoff run --only
       parasitics,slack``, the opening of ``porthold-top``)
     - slack fails on ``hold/func/SS`` and ``hold/shift/SS`` alone, -5.406 ps on
       ``link_value[7]`` into ``broadcast_word[147]``'s scan input, 1 of 15,692 and 1 of 15,694
       endpoints: the miss of the report, to the picosecond; setup +11.5 ps at SS, hold +7.0 ps
       at FF
   * - Port hold mend at FF
     - no path from a data input port within 10 ps, 0 cells (the step still ran its detailed
       route, 0 faults)
   * - Mend at SS, ``func``
     - 3 endpoints under 5 ps, each a ``broadcast_word`` scan input fed straight from a
       ``link_value`` or ``link`` register, one HB1xp67 at each scan input: ``broadcast_word[147]``
       -5.4 to +22.2 ps, ``[86]`` +3.0 to +36.4 ps, ``[6]`` +3.0 to +34.5 ps, setup through the
       cells 717.1 to 733.7 ps; 6 nets' wires destroyed, detailed route 0 faults
   * - Mend at SS, ``shift``
     - least hold +21.7 ps, setup +649.1 ps; 0 endpoints under 5 ps, no cell, database unchanged
   * - ``top-signoff`` (``signoff run signoff/voxelizer.toml``)
     - **SIGNOFF PASS**, 30 checks: hold at SS +21.7 ps in both modes (``matrix[6][7]`` into
       ``matrix[9][12]``'s scan input), hold at FF +7.0 ps (``edge_data[128]``), setup +11.4 ps
       at SS (``edge_valid`` to ``head_record[152]``)
   * - ``porthold-kit-top``, on the kit-update top after its ECO (``eco-kit-top``, 126 hold
       buffers, 3 clock delay buffers removed, 0 port registers outside the window at SS and FF
       after its route)
     - sign-off's slack on the ECO's output passes all 36 items (setup +0.7 ps at SS, hold
       +12.7 ps); the port hold mend at FF found no path within 10 ps; the mend at SS read least
       hold +30.0 ps in both modes, setup +0.7 ps in ``func`` and +644.4 ps in ``shift``, and
       found no endpoint under 5 ps, so it left the database unchanged

The pass was stopped in the kit-update top's release run (``top-eco-signoff``) to land before
the session's end, so sign-off has not judged the release level of this layout, and its own
checks and hand-off have not run.
