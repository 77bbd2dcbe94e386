Runs
====

One line per run that decided something; each has its record beside this table. Timing is the
functional mode at SS for setup and the worse of SS and FF for hold, from the flow's own analysis.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router violations
     - cell area (um2)
   * - first_synthesis (depth 16, 12, 8, 6)
     - synthesis
     - -95, +4, 0, +2 (estimate)
     - --
     - --
     - --
     - --
     - 15,485 at depth 16, 11,640 at depth 6
   * - first_placement (depth 6)
     - placement
     - -89.1
     - -14,064
     - not timed
     - --
     - --
     - 13,870
   * - first_route (depth 6)
     - GDS
     - +4.3
     - 0
     - +6.7
     - 0
     - 0
     - 15,668
   * - power_grid (depth 6)
     - GDS
     - +15.4
     - 0
     - +1.0
     - 0
     - 0
     - 15,617
   * - signoff_first (whole sign-off run, depth 6)
     - GDS
     - +19.7
     - 0
     - +7.8
     - 0
     - 0
     - 15,544
   * - signoff_grid (power, ir and drc on the rebuilt grid)
     - GDS
     - +17.4
     - 0
     - +7.5
     - 0
     - 0
     - --
   * - signoff_final (whole sign-off run, depth 6)
     - GDS
     - +17.4
     - 0
     - +7.5
     - 0
     - 0
     - 15,559
   * - signoff_locked_goals (whole sign-off run with the outline and input-rate goals, depth 6)
     - GDS
     - +17.4
     - 0
     - +7.5
     - 0
     - 0
     - 15,559
   * - clock_tree (SRAM chains from the trunk, own analysis of the final database)
     - GDS
     - +11.1
     - 0
     - +4.6
     - 0
     - 0
     - --
   * - clock_tree, divider at -85 ps (sign-off slack and electrical checks, own checks)
     - GDS
     - +44.7
     - 0
     - +6.7
     - 0
     - 0
     - 15,569
   * - route_repair (whole sign-off run on the trunk tree, stopped at the routing check)
     - GDS
     - +44.7
     - 0
     - +6.7
     - 0
     - 3 markers (sign-off), 2 (router)
     - 15,569
   * - signoff_release (release 1.0, whole sign-off run with the release bars)
     - GDS
     - +44.7
     - 0
     - +6.7
     - 0
     - 0
     - 15,569
   * - eco1, whole cones from the patched netlist (landing gate)
     - GDS
     - -214.8
     - -666.7
     - +6.6
     - 0
     - 0
     - --
   * - eco1, cones read from the layout, repaired new cells (sign-off, every group but function)
     - GDS
     - +29.0
     - 0
     - +6.6
     - 0
     - 0
     - 15,571
   * - signoff_release_1_1 (release 1.1, make signoff from a clean checkout with the release bars, ECO 1's layout; release 1.0's as in signoff_release)
     - GDS
     - +29.0
     - 0
     - +6.6
     - 0
     - 0
     - 15,571
   * - eco2, ECO 2 on release 1.1's layout (whole sign-off run with --record on a clean clone, ECO 1's testbench)
     - GDS
     - +29.0
     - 0
     - +6.5
     - 0
     - 0
     - 15,571
   * - signoff_release_1_2 (release 1.2, make signoff from a clean checkout with the release bars, ECO 2's layout; release 1.0's as in signoff_release)
     - GDS
     - +29.0
     - 0
     - +6.5
     - 0
     - 0
     - 15,571
   * - release_2_0, first layout with the SRAM gates and 144 register-bank gates (dropped: utilization 58.94%, SRAM gates on scan_en, sign-off hold -14.1 ps at FF)
     - GDS
     - +2.6
     - 0
     - +2.8
     - 0
     - 0
     - 14,755
   * - release_2_0, SRAM gates alone, before the repair ahead of the ECO rounds (dropped: extraction refused 16 shorts)
     - detailed routing
     - --
     - --
     - --
     - 0
     - 27
     - --
   * - release_2_0, the released layout (SRAM gates alone, repair before and after the ECO rounds)
     - GDS
     - +9.6
     - 0
     - +7.9
     - 0
     - 0 (27 before the repair)
     - 15,542
   * - signoff_release_2_0 (release 2.0, make signoff from a clean checkout with the release bars; sign-off's own figures)
     - GDS
     - +1.1
     - 0
     - +7.9
     - 0
     - 0
     - 15,542
   * - release_2_1, layout E (banks gated, 135 spare clusters, E1 loop margin, 270.54 x 135.27 um)
     - GDS
     - +41.6
     - 0
     - +7.2
     - --
     - 0
     - 15,123
   * - release_2_1, layout F (as E, SRAM input nets kept from hold buffers; released)
     - GDS
     - +45.7
     - 0
     - +8.0
     - 1
     - 0
     - 15,047
   * - signoff_release_2_1 (release 2.1, make signoff from a clean checkout with the release bars; sign-off's own figures)
     - GDS
     - +43.3
     - 0
     - +7.1
     - --
     - 0
     - 15,047
   * - eco3, first edit list (lock in gen_spare_core[21], buffered 85 um refusal branch; dropped, sign-off slack run)
     - GDS
     - -3.8
     - -12.0
     - +7.1
     - --
     - 0
     - 15,047
   * - eco3, ECO 3 on release 2.1's layout (lock in gen_spare_core[7]; sign-off slack and frozen runs)
     - GDS
     - +10.5
     - 0
     - +7.1
     - --
     - 0
     - 15,047
   * - signoff_release_2_2 (release 2.2, make signoff from a clean checkout with the release bars: release 2.1 rebuilt, then ECO 3; ECO 3's figures)
     - GDS
     - +10.5
     - 0
     - +7.1
     - --
     - 0
     - 15,047
   * - release_2_3, layout A (ECO 3 folded, first-stage copy of the core reset; crossings refused, sign-off slack run)
     - GDS
     - +22.0
     - 0
     - -4.6
     - --
     - 0
     - --
   * - release_2_3, layout B (released reset mend, 20 ps hold margin on chains 10 to 12)
     - detailed route (6 opens left, extraction refused)
     - --
     - --
     - --
     - 4 edges
     - 6
     - --
   * - release_2_3, layout C (as B, packet buffer pin edges kept in global routing; sign-off slack run)
     - GDS
     - +34.5
     - 0
     - -7.5
     - --
     - 0
     - 15,147
   * - release_2_3, layout D (as C, divider data loads buffered, 20 ps hold margin on every clk_core scan input; sign-off whole run; E1 loop +35.4 ps, superseded by F)
     - GDS
     - +29.6
     - 0
     - +4.4
     - --
     - 0
     - 15,191
   * - release_2_3, layout E (as D, E1 loop margin back in the flow constraints; landing gate's figures, hold miss on a chain head on clk_cfg)
     - GDS
     - +15.6
     - 0
     - -1.4
     - --
     - 0
     - --
   * - release_2_3, layout F (as E, scan inputs' hold margin 5 ps, no chain starting on a clk_cfg flop; sign-off whole run; E1 loop +54.8 ps)
     - GDS
     - +24.5
     - 0
     - +4.9
     - --
     - 0
     - 14,988
   * - signoff_release_2_3 (release 2.3, make signoff from a clean checkout with the release bars; sign-off's own figures)
     - GDS
     - +24.5
     - 0
     - +4.9
     - --
     - 0
     - 14,988
   * - release_2_4, layout G (spare clusters placed again; clk_core insertion 380.3 ps, over its limit)
     - GDS
     - +37.0
     - 0
     - +2.7
     - --
     - 0
     - --
   * - release_2_4, layout H (as G, two bank gates moved up a level; clk_core insertion 382.7 ps, dropped)
     - GDS
     - --
     - --
     - --
     - --
     - 0
     - --
   * - release_2_4, layout I (as G, three delay stages below the trunk; landing gate's figures; sign-off whole run)
     - GDS
     - +42.4
     - 0
     - +6.6
     - --
     - 0
     - 14,975
   * - signoff_release_2_4 (release 2.4, make signoff from a clean checkout with the release bars; sign-off's own figures)
     - GDS
     - +42.4
     - 0
     - +6.6
     - --
     - 0
     - 14,975
   * - clock_slew_2_4 (release 2.4 rebuilt; sign-off's electrical and clocks for its parasitics, then the clock-path slew check: 41 pins over 60 ps at SS, 1 at TT and FF)
     - GDS
     - --
     - --
     - --
     - --
     - --
     - 14,975
   * - release_2_5, layout J (ICGx8DC SRAM gates, clock nets sized at the tree step; not reproducible from a commit; clock-path slew check: 1 pin over 60 ps at SS, 65.72 ps)
     - GDS
     - --
     - --
     - --
     - --
     - --
     - --
   * - release_2_5, layout K (J with the routed clock slew session; a bank gate's net left at 60.3 ps on the flow's extraction, dropped)
     - GDS
     - --
     - --
     - --
     - --
     - --
     - --
   * - release_2_5, layout L (K with ICGx2 bank gates; clock-path slew at most 54.24 ps; sign-off whole run)
     - GDS
     - +38.7
     - 0
     - +5.5
     - --
     - 0
     - 15,161
   * - signoff_release_2_5 (release 2.5, make signoff from a clean checkout with the release bars; sign-off's own figures)
     - GDS
     - +38.7
     - 0
     - +5.5
     - --
     - 0
     - 15,161
