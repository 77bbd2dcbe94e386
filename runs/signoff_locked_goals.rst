Whole sign-off run with the outline and input-rate goals
========================================================

The specification's limits gained two goals at the RTL freeze: the die at most 37,800 um2 (the 2:1
outline at 62% utilization) and at least 1,000 flits taken in per 1,000 core cycles in the run with
clk_lnk at the clk_core period. ``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit ``041d50c`` (the landed layout of the run record "Whole sign-off run on the final layout",
with these limits copied in). Synthesis to GDS took 12 minutes at 8 threads, the sign-off command
53 minutes at ``-j 8``, the own checks 4 minutes. It is the first run to print SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 1156 s
    PASS  drc          3 of 3 items passed, 1866 s
    PASS  ir           2 of 2 items passed, 1878 s
    PASS  mutants      2 of 2 items passed, 2049 s
    PASS  sdc          21 of 21 items passed, 3150 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... bench_input_flit_per_kcycle=1000 ... die_area_um2=37774 ...
    SIGNOFF PASS vru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks that ``make signoff`` runs after it all passed::

    PASS check_floorplan: utilization 61.15%, outline, keep-outs, macros, pins, layers and scan chains
    PASS clock_tree (slow): insertion clk_core 366.5, clk_lnk 249.7, clk_cfg 425.3 ps; schedule of 14 groups holds
    PASS clock_tree (fast): insertion clk_core 215.2, clk_lnk 155.1, clk_cfg 246.9 ps; schedule of 14 groups holds
    PASS hold_buffers: 2.07% of cell area (limit under 7.0%)
    PASS vt_mix: SLVT 7.37% of instances (limit 32.0%), LVT 13.33%, RVT 79.30%
    PASS scan_shift: 16 chains shift a random pattern through all 22232 scan flops
    PASS reset_x: rtl: no control output unknown in 692 core cycles after the first reset
    PASS reset_x: .../6_final.v: no control output unknown in 694 core cycles after the first reset

The lock check had nothing to compare in the clean checkout, which has no locked copy beside it, and
so was not applicable; ``signoff lock`` in the working tree passed on the same files. The mutant
check passed with the four survivors of the earlier runs (vault queue 20, 29 and 106, configuration
101), which the specification's test section lists.

.. list-table:: figures of the run against the earlier whole run
   :header-rows: 1

   * - figure
     - signoff_final
     - this run
   * - goals
     - 1 (requests per 1,000 cycles)
     - 3 (and input flits 1,000, die 37,774 um2)
   * - setup slack, func SS; hold slack, SS / FF
     - +17.4 ps; +20.0 / +7.5 ps
     - +17.4 ps; +20.0 / +7.5 ps
   * - utilization, cell area
     - 61.6%, 15,559 um2
     - 61.6%, 15,559 um2
   * - static drop, power at the workload
     - 1.48%, 303.6 mW
     - 1.48%, 303.6 mW
   * - verdict
     - FAIL (a stale pending row)
     - PASS

The layout is the same as that of the earlier run, so every figure repeats. The clock structure
changed after this run (run record "SRAM clock groups hung from the trunk of the tree"), and that
layout has its own whole run.
