Release run of release 2.5
==========================

Release 2.5 is commit ``7d2d0a9``. ``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of it on
15 cores, with a copy of the locked files beside the clone and ``make handoff`` in the working tree
beside it for its first 11 minutes, and ended ``make signoff: every part passed`` after 3,957 s. The parts
took, in order: the flow to GDS 265 s, the equivalence proof 23 s (EQUIVALENT), the whole sign-off run
3,315 s, the own checks 352 s and the base-layer digest's comparison 2 s.

The rebuilt layout was byte for byte the working tree's (md5)::

    4242b725b7febf9be0f2d220af65fb6f  results/asap7/vru/base/6_final.def
    94b78cdd757a96e6b78aa9d628f19808  results/asap7/vru/base/6_final.gds

The digest comparison::

    PASS base_digest: 188378 instances of vru match runs/base_layers_2_5.digest (sha256 2a0c8255...)

``signoff run signoff/vru.toml -j 8 --release``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  bench        16 of 16 items passed, 934 s
    PASS  slack        36 of 36 items passed, 1039 s
    PASS  power        4 of 4 items passed, 1450 s
    PASS  ir           2 of 2 items passed, 1731 s
    PASS  gatesim      24 of 24 items passed, 1769 s
    PASS  drc          3 of 3 items passed, 1860 s
    PASS  mutants      2 of 2 items passed, 2086 s
    PASS  clocks       22 of 22 items passed, 2847 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 442 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal the recording run's: setup func SS +38.7 ps, hold func FF +5.5 ps, 95.38 mW at the
workload, 75,934 cells in synthesis, cell area 15,161 um2. The default mutant draw left the same two
survivors as the recording run.

The own checks passed with the working tree's figures: the clock-path slew in both modes at SS, TT and
FF on the run's own parasitics (worst 54.24, 48.71 and 47.54 ps, 26,876 clock pins), utilization
62.02%, insertion clk_core 370.0, clk_lnk 231.1 and clk_cfg 447.3 ps at SS (230.0, 142.8 and 269.0 ps at
FF), hold buffers 3.69%, SLVT 8.31%, the scan shift through all 16 chains and 22,504 scan flops, the
four-state reset on the RTL and the final netlist, the spare cells with 99% of registers within 12.61 um
of a cluster and none beyond 14.74 um, 6 crossing bounds, and the E1 loop at +69.8 ps from registers and
+59.5 ps from the queue SRAMs at SS.
