Release run of release 2.2
==========================

Release 2.2 is commit ``e55fb42``. ``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of it
on 15 cores, with a copy of the locked files beside the clone, and ended ``make signoff: every part
passed`` after 5,690 s. The parts took, in order: release 2.1's flow to GDS 356 s, its equivalence
proof 30 s, its whole sign-off run 2,730 s, its own checks 170 s and the base-layer digest's
comparison 2 s; then ECO 3's layout and GDS 58 s (its first step compared the rebuilt start with the
digest again), its proof 44 s, its whole sign-off run 2,147 s and its own checks 152 s. The landing
run (``.ci/run`` on a clean clone of the same commit) ran beside the first 20 minutes.

The rebuilt layouts were byte for byte those of the working tree (md5)::

    212ef54b8c218d74c6b8413a7d25620e  results/asap7/vru/base/6_final.def
    f5bc86c939f0c31f052c051fb308955c  results/asap7/vru/base/6_final.gds
    6576d13af719cc73e3d58ec867194cd9  results/asap7/vru/eco3/6_final.def
    f786a58ce03f29bdd597986d8714372e  results/asap7/vru/eco3/6_final.gds

Both digest comparisons::

    PASS base_digest: 189876 instances of vru match runs/base_layers_2_1.digest (sha256 7cc7e324...)

Release 2.1, ``signoff run signoff/vru.toml -j 8 --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 810 s
    PASS  bench        16 of 16 items passed, 1117 s
    PASS  mutants      2 of 2 items passed, 2031 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 325 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

ECO 3, ``signoff run signoff/vru_eco3.toml -j 8 --release``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       10 of 10 items passed, 263 s
    PASS  slack        36 of 36 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 368 s
    PASS  equiv        6 of 6 items passed, 502 s
    PASS  bench        16 of 16 items passed, 1782 s
    PASS  gatesim      24 of 24 items passed, 1883 s
    PASS  drc          3 of 3 items passed, 1997 s
    PASS  mutants      2 of 2 items passed, 2120 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vru_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 3's figures from that report: cells added, removed, moved and resized 0, nets rerouted 21 (goal at
most 22, the touched nets), setup slack func SS +10.5 ps, hold slack func FF +7.1 ps, power at the
workload 93.67 mW, static drop 0.38%, no DRC marker beyond the stock blocks' rules, LVS passing. Its
configuration plants no fault, because the SRAM wrappers' fault patches apply to the head's RTL and not
to the patched copy; release 2.1's run caught all four.

Own checks on both layouts passed with the same figures: utilization 61.69%, insertion clk_core 378.8,
clk_lnk 264.7 and clk_cfg 436.1 ps at SS (224.4, 159.4 and 260.7 ps at FF), hold buffers 4.05%, SLVT
9.67%, the scan shift through all 16 chains and 22,502 scan flops, the four-state reset on the RTL and
the final netlist, and the spare cells (on ECO 3's layout with its edit list's used flop).
