Release run of release 2.1
==========================

Release 2.1 is commit ``10d367c``. ``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of
it on 15 cores with nothing else running, and ended ``make signoff: every part passed`` after
5,440 s. The flow to GDS took 470 s, the equivalence proof of the final netlist 32 s, the whole
sign-off run 4,646 s, the own checks 288 s and the base-layer digest's comparison 3 s. The whole run
took longer than release 2.0's 2,676 s; it ran on a machine whose build folders started empty, so
every simulator build of the run was compiled from nothing. A hand-off build was started in the
working tree during the run's last seven minutes (the end of the fault check, which simulates the
bench with the gate-check faults and times nothing, and the own checks); every figure of the own
checks equals that of the earlier run on the same layout.

The clone had no locked files beside it, so the run's lock check reads *not applicable*. ``signoff
lock`` in the working tree, whose tracked files equal the release commit's apart from the README,
printed ``LOCK PASS`` (15 of 15 locked files present and unchanged, no pending row off the locked
list).

The final DEF and GDS were byte for byte those of the working tree (md5)::

    212ef54b8c218d74c6b8413a7d25620e  results/asap7/vru/base/6_final.def
    f5bc86c939f0c31f052c051fb308955c  results/asap7/vru/base/6_final.gds

The base-layer digest's comparison::

    PASS base_digest: 189876 instances of vru match runs/base_layers_2_1.digest (sha256 7cc7e324...)

The picture of the final layout is ``release_2_1.jpg`` (``runs/release_2_1.rst``), from the same DEF.

The proof before the sign-off run::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...
    equiv-final: exit 0 in 29 s

``signoff run signoff/vru.toml -j 8 --release``, the last lines of its report::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  slack        36 of 36 items passed, 1274 s
    PASS  power        4 of 4 items passed, 1907 s
    PASS  coverage     3 of 3 items passed, 2085 s
    PASS  bench        16 of 16 items passed, 2468 s
    PASS  ir           2 of 2 items passed, 2738 s
    PASS  gatesim      24 of 24 items passed, 3034 s
    PASS  drc          3 of 3 items passed, 3148 s
    PASS  mutants      2 of 2 items passed, 3317 s
    PASS  sdc          21 of 21 items passed, 3949 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 650 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=75917 die_area_um2=36596 core_area_um2=34862 cell_area_um2=15047 ...
    SIGNOFF PASS vru: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The same report's figures (``build/signoff/vru/report.json``): power at the workload 93.66 mW
(macros 54.49 mW, clock 11.95 mW, leakage 3.50 mW), setup slack func SS +43.3 ps, hold slack func
FF +7.1 ps and SS +18.7 ps, shift setup SS +8,614.8 ps, port skew 17.9 ps, static drop 0.376%
(2.63 mV), die 270.54 x 135.27 um, coverage 99.6% of lines and 99.0% of branches, mutants 93.3%
and 95.0% of control mutants, 75,917 synthesized cells. The goals are the specification's power,
die area, request rate and flit rate and the two added for this release (power at most 100 mW,
die at most the derived outline's 36,596 um2); all six were met.

The own checks on the layout, as printed by the run:

================================  ====================================
check                             result
================================  ====================================
check_floorplan                   PASS, utilization 61.69%
clock_tree, SS insertion          PASS, 378.8 / 264.7 / 436.1 ps
clock_tree, FF insertion          PASS, 224.4 / 159.4 / 260.7 ps
hold_buffers                      PASS, 4.05%, no SRAM input behind one
vt_mix                            PASS, SLVT 9.67%
scan_shift                        PASS, 16 chains, 22,502 flops, every
                                  SRAM clock gate passed every edge
reset_x, RTL and final netlist    PASS, 692 and 694 core cycles
spare_report                      PASS, spares as synthesized, fixed,
                                  tied open, in their own clock's chains
base_digest                       PASS, 189,876 instances match
================================  ====================================

Insertion is given as clk_core / clk_lnk / clk_cfg, latest arrival.

Not in this run: the hand-off views (``make handoff``, run afterwards in the working tree), the
landing run (``.ci/run`` on a clean clone of the same commit, 12 of 12 in 1,110 s), and the mutant
draws with seeds 2 to 6 (``runs/mutants_2_1.rst``).
