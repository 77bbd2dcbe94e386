Release run of release 2.0
==========================

Release 2.0 is commit ``17422a7``. ``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of
it, with the locked files beside the checkout, on 15 cores with nothing else running, and ended
``make signoff: every part passed`` after 3,162 s. The flow to GDS took 321 s, the equivalence
proof of the final netlist 22 s, the whole sign-off run 2,676 s and the own checks 143 s.

The final DEF was byte for byte that of the working tree, of the whole run with ``--record`` whose
figures ``runs/signoff.csv`` holds, and of a flow run with 6 threads in place of 8 (md5)::

    07b37a9b780545d3f79b60b865d28d46  results/asap7/vru/base/6_final.def

.. image:: release_2_0.jpg

The picture of the final layout is drawn by ``flow/picture.tcl`` through the flow's picture target
with ``STAGE=6_final``, from the working tree's layout, which is the same DEF.

The proof before the sign-off run::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...
    equiv-final: exit 0 in 21 s

``signoff run signoff/vru.toml -j 8 --release``, the last lines of its report::

    PASS  bench        16 of 16 items passed, 619 s
    PASS  gatesim      24 of 24 items passed, 1385 s
    PASS  power        4 of 4 items passed, 1440 s
    PASS  ir           2 of 2 items passed, 1582 s
    PASS  mutants      2 of 2 items passed, 1625 s
    PASS  sdc          21 of 21 items passed, 2333 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 317 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=89039 die_area_um2=37774 cell_area_um2=15542 power_mw=109.58
    period_ns=0.709 setup_slack_ns=0.001132 hold_slack_ns=0.007882 ...
    SIGNOFF PASS vru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals and a few items of the same report::

    goals   power_mw 109.58 (at most 150), die_area_um2 37774 (at most 37800),
            bench_req_per_kcycle 1000 (at least 1000), bench_input_flit_per_kcycle 1000 (at least 1000)
    slack   setup/func/SS 0.001132 ns, scan_in[2] to gen_queue[2].u_queue.stage_bits[3]$_DFFE_PP_/SI
    slack   hold/func/FF 0.007882 ns, gen_queue[3].u_queue.stage_bits[24]$_DFFE_PP_/QN to
            gen_queue[3].u_queue.stage_bits[25]$_DFFE_PP_/SI
    ir      drop/VSS 0.43243 % (at most 2), 3.03 mV
    faults  the four gate-check faults each fail the bench

The bench ran the locked testbench's twelve runs, ``cfg_bytes`` among them, which the design file
took back from release 1.2's configuration at this commit. Coverage read 99.6% of lines (959 of 963)
and 99.0% of branches (409 of 413), with the parser's lines 171 to 174 not reached, and the mutant
draw caught 28 of 30 (93.3%) and 19 of 20 control mutants (95.0%).

The own checks on the layout:

================================  ====================================
check                             result
================================  ====================================
check_floorplan                   PASS, utilization 61.10%
clock_tree, SS insertion          PASS, 351.3 / 272.3 / 415.2 ps
clock_tree, FF insertion          PASS, 216.2 / 165.9 / 249.7 ps
hold_buffers                      PASS, 2.25%, no SRAM pin behind one
vt_mix                            PASS, SLVT 6.88%
scan_shift                        PASS, 16 chains, 22,232 flops, every
                                  SRAM clock edge passed in shift
reset_x, RTL and final netlist    PASS, 692 and 694 core cycles
================================  ====================================

Insertion is given as clk_core / clk_lnk / clk_cfg, latest arrival.

Not in this run: the hand-off views (``make handoff``, run afterwards in the working tree) and the
mutant draws with seeds 2 to 6 (``runs/mutants_2_0.rst``).
