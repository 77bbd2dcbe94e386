Release run of release 2.3
==========================

Release 2.3 is commit ``8bba93b``. ``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of it on
15 cores, with a copy of the locked files beside the clone, and ended ``make signoff: every part
passed`` after 3,295 s. The parts took, in order: the flow to GDS 244 s, the equivalence proof 23 s
(EQUIVALENT), the whole sign-off run 2,794 s, the own checks 231 s and the base-layer digest's
comparison 2 s. ``make handoff`` in the working tree ran beside its first 20 minutes.

The rebuilt layout was byte for byte the working tree's (md5)::

    f8d88b96645b7bd59b9511e9ebc34dbd  results/asap7/vru/base/6_final.def
    61a19e1ad54213c165507a14b02f92ca  results/asap7/vru/base/6_final.gds

The digest comparison::

    PASS base_digest: 188661 instances of vru match runs/base_layers_2_3.digest (sha256 d61350ee...)

``signoff run signoff/vru.toml -j 8 --release``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 365 s
    PASS  lvs          7 of 7 items passed, 408 s
    PASS  bench        16 of 16 items passed, 1576 s
    PASS  power        4 of 4 items passed, 2201 s
    PASS  drc          3 of 3 items passed, 2205 s
    PASS  gatesim      24 of 24 items passed, 2219 s
    PASS  ir           2 of 2 items passed, 2340 s
    PASS  mutants      2 of 2 items passed, 2354 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 418 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal the recording run's: setup func SS +24.5 ps, hold func FF +4.9 ps, 93.64 mW at the
workload, 75,573 cells in synthesis, cell area 14,988 um2. The default mutant draw left the same three
survivors (the packet buffer read gate check's test enable inverted, ``rtl/vru_vault_queue.sv:404`` read
lane 0 of vault 14's queue stuck at 1, a counter's byte-3 step).

The own checks passed with the working tree's figures: utilization 61.53%, insertion clk_core 356.0,
clk_lnk 203.6 and clk_cfg 415.0 ps at SS (212.1, 123.4 and 249.9 ps at FF), hold buffers 3.15%, SLVT
6.90%, the scan shift through all 16 chains and 22,504 scan flops, the four-state reset on the RTL and
the final netlist, the spare cells, 6 crossing bounds, and the E1 loop at +54.8 ps from registers and
+51.0 ps from the queue SRAMs at SS.
