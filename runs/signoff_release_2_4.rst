Release run of release 2.4
==========================

Release 2.4 is commit ``0926443``. ``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of it on
15 cores, with a copy of the locked files beside the clone and nothing else running, and ended ``make
signoff: every part passed`` after 3,106 s. The parts took, in order: the flow to GDS 249 s, the
equivalence proof 23 s (EQUIVALENT), the whole sign-off run 2,556 s, the own checks 276 s and the
base-layer digest's comparison 2 s.

The rebuilt layout was byte for byte the working tree's (md5)::

    5f9af4d46b8acfc5e439bf927509d5bc  results/asap7/vru/base/6_final.def
    aa90e0d47587fabae56f6899e31f93b9  results/asap7/vru/base/6_final.gds

The digest comparison::

    PASS base_digest: 188973 instances of vru match runs/base_layers_2_4.digest (sha256 b70edd78...)

``signoff run signoff/vru.toml -j 8 --release``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 434 s
    PASS  slack        36 of 36 items passed, 655 s
    PASS  power        4 of 4 items passed, 1481 s
    PASS  bench        16 of 16 items passed, 1567 s
    PASS  gatesim      24 of 24 items passed, 1916 s
    PASS  ir           2 of 2 items passed, 1918 s
    PASS  drc          3 of 3 items passed, 1948 s
    PASS  mutants      2 of 2 items passed, 2094 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 439 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal the recording run's: setup func SS +42.4 ps, hold func FF +6.6 ps, 93.40 mW at the
workload, 75,573 cells in synthesis, cell area 14,975 um2. The default mutant draw left the same three
survivors as release 2.3's.

The own checks passed with the working tree's figures: utilization 61.49%, insertion clk_core 356.1,
clk_lnk 257.4 and clk_cfg 397.6 ps at SS (208.8, 161.6 and 234.9 ps at FF), hold buffers 3.42%, SLVT
10.44%, the scan shift through all 16 chains and 22,504 scan flops, the four-state reset on the RTL and
the final netlist, the spare cells with 99% of registers within 12.95 um of a cluster and none beyond
15.56 um, 6 crossing bounds, and the E1 loop at +68.6 ps from registers and +61.3 ps from the queue SRAMs
at SS.
