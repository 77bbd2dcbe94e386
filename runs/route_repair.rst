Router end-of-line markers on the trunk clock tree
==================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit ``df84f09``, the first
layout with the SRAM chains from the trunk of the tree and the divider listed 85 ps early (run
record "SRAM clock groups hung from the trunk of the tree"). Its layout equals the one that the run
record's own checks and slack run judged. The router's own report of that layout held two
violations, which the landing run's gate also failed on, and the sign-off command's routing check
found three markers at the same place::

    FAIL  routing      5 of 6 items passed, 2230 s
        fail rules/Lef58EolKeepOut/M5: 3 in build/signoff/vru/routing/violations.txt: _042732_ and
        _043308_ at 204.048 97.984 um, _042732_ and _043308_ at 204.060 97.984 um, _042732_ and
        _043308_ at 204.072 97.984 um

The detailed router ended its 64 iterations with the two end-of-line markers between those nets on
M5, and the hold ECO's reroute left them as they were. The run was stopped after the routing check,
since the layout had to change. Every check reported until then passed, among them ``drc`` (the
deck does not read the end-of-line rule), ``ir``, ``gatesim`` with the longer drops run, and
``mutants``, which now catches survivor 101 (run record "Surviving mutants of the whole sign-off
run") and leaves 20, 29 and 106.

The ECO stage now ends with a repair script (``flow/route_repair.tcl``). It reads the report of the
last routing of the stage, takes out the wires of every net that a violation names, routes them
again, and repeats that up to three times. It writes the final report (``5_2_route_drc.rpt``),
which the landing run's gate now reads in place of the router's first report::

    [INFO FLW-0970] 2 router violations in .../5_2_eco_fast_drc.rpt
    [INFO FLW-0971] round 1: nets rerouted, 2 router violations left
    [INFO FLW-0971] round 2: nets rerouted, 0 router violations left

.. list-table:: layout before and after the repair (the gate's analysis, SS and FF)
   :header-rows: 1

   * - figure
     - before
     - after
   * - router violations in the final report
     - 2
     - 0
   * - setup slack, func SS (ps)
     - +44.7
     - +44.7
   * - hold slack, func SS / FF (ps)
     - +19.3 / +6.7
     - +19.3 / +6.7
   * - hold slack, shift FF (ps)
     - +6.9
     - +6.9

The repair's routing passes run over the whole block and add about eight minutes to the ECO stage.
The repaired layout has its own whole run.
