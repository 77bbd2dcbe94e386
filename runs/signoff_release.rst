Release run of release 1.0
==========================

Release 1.0 is commit ``0dd3f53``. Its layout was built by ``make signoff`` from a clean checkout of
commit ``b5c144c``, which differs from it only in the recorded slack figures (``runs/signoff.csv``);
no input of the flow differs, so the layout is that of the release commit. In that run the flow
took 30 minutes at 8 threads (the ECO stage with its router repair 10 of them) and every own check
passed. Its whole sign-off step stopped at once, since the command writes the record only in a run
of its own::

    signoff run signoff/vru.toml -j 8 --record --release
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The slack figures of the record were then renewed by the sign-off command's slack check alone with
``--record`` on that layout, and committed as the release commit. The checkout was brought to the
release commit and the whole sign-off run was made with the release bars, ``signoff run
signoff/vru.toml -j 8 --release``, which took 47 minutes::

    PASS  routing      6 of 6 items passed, 1669 s
    PASS  gatesim      22 of 22 items passed, 1701 s
    PASS  drc          3 of 3 items passed, 1789 s
    PASS  ir           2 of 2 items passed, 1807 s
    PASS  mutants      2 of 2 items passed, 1942 s
    PASS  sdc          21 of 21 items passed, 2774 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... die_area_um2=37774 ... cell_area_um2=15569 ... power_mw=303.51 period_ns=0.709
    setup_slack_ns=0.044734 hold_slack_ns=0.0067 ...
    SIGNOFF PASS vru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks of ``make signoff`` on the same layout::

    PASS check_floorplan: utilization 61.17%, outline, keep-outs, macros, pins, layers and scan chains
    PASS clock_tree (slow): insertion clk_core 352.9, clk_lnk 248.1, clk_cfg 420.4 ps; schedule of 14 groups holds
    PASS clock_tree (fast): insertion clk_core 215.7, clk_lnk 154.4, clk_cfg 254.8 ps; schedule of 14 groups holds
    PASS hold_buffers: 2.05% of cell area (limit under 7.0%)
    PASS vt_mix: SLVT 9.55% of instances (limit 32.0%), LVT 10.58%, RVT 79.87%
    PASS scan_shift: 16 chains shift a random pattern through all 22232 scan flops
    PASS reset_x: rtl: no control output unknown in 692 core cycles after the first reset
    PASS reset_x: .../6_final.v: no control output unknown in 694 core cycles after the first reset

The lock check had nothing to compare in a checkout without the locked copy beside it; ``signoff
lock`` in the working tree passed. The DRC deck ran on 79 of the die's 392 windows, as the command
draws them, and found no marker beyond the 14 rules that stock blocks break too. The three
surviving mutants (20, 29 and 106) are those that the run record "Surviving mutants of the whole
sign-off run" shows to have no effect on any output.

.. list-table:: the release layout against the first layout to pass sign-off
   :header-rows: 1

   * - figure
     - signoff_locked_goals
     - release 1.0
   * - setup slack, func SS (ps)
     - +17.4
     - +44.7
   * - hold slack, func SS / FF; shift FF (ps)
     - +20.0 / +7.5; +7.5
     - +19.3 / +6.7; +6.9
   * - mean clock arrival at SS, clk_core / clk_cfg / clk_lnk (ps)
     - 342.4 / 404.9 / 246.9
     - 333.7 / 403.7 / 245.7
   * - port registers from their mean arrival, clock slew at TT (ps)
     - 5.3, 35.6
     - 4.8, 35.2
   * - hold buffers (share of cell area), of them on SRAM inputs
     - 2.07%, 72
     - 2.05%, 0
   * - utilization, cell area (um2), wire length (um)
     - 61.6%, 15,559, 671,616
     - 61.6%, 15,569, 669,516
   * - static drop, worst rail
     - 1.48% (10.4 mV)
     - 1.48% (10.4 mV)
   * - power at the workload (TT), SRAMs, clock tree (mW)
     - 303.6, 247.5, 16.4
     - 303.5, 247.5, 16.3
   * - mutants caught, all and control
     - 93.3%, 90.0%
     - 93.3%, 95.0%
   * - lines, branches covered
     - 98.8%, 98.0%
     - 98.8%, 98.0%
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars

Nothing is open in ``signoff/pending``. Not judged by this run: the neighbours' port lists, which
were written for the project and must be confirmed; the SRAM figures, which rest on typical-only
views and are estimates.

Hand-off views
--------------

``make handoff`` and then ``make handoff-bad-input`` ran in the same checkout on the release layout
(26 and 1.5 minutes). The views were read back as an integrator would and timed at both corners in
both modes::

    ok   setup func SS: +44.7 ps read from the views, +44.7 ps at sign-off (-0.0)
    ok   hold func FF: +6.7 ps read from the views, +6.7 ps at sign-off (+0.0)
    ok   hold shift FF: +6.8 ps read from the views, +6.9 ps at sign-off (-0.0)
    ok   abstract obstructions: on M1, M2, M3, M4, M5, M6, M7, M8
    ok   corner delays: first clock-to-output value 677.75 at SS, 370.5 at FF
    PASS check_views
    PASS skew_table: 27 scheduled rows within 100 ps of the balanced tree at SS and FF
    tracker loop: no offset scheduled, because the loop starts and ends in these registers; worst loop setup slack at SS +82.9 ps
    PASS pin_order: every pin on its listed edge, in the listed order

Each check failed on its damaged input (a clk_core period cut by 100 ps, one SRAM clocked 200 ps
late, two neighbouring pins swapped, and an abstract without a required layer)::

    caught handoff-period: MISS setup func SS: -55.3 ps read from the views, +44.7 ps at sign-off (-100.0)
    caught handoff-skew: MISS gen_queue[0].u_queue.u_sram.u_macro lies more than 100 ps off the balanced tree
    caught handoff-pin-order: MISS north edge, position 8: lnk_data[3] is placed where lnk_data[4] is listed
    caught handoff-lef: FAIL lef_obstructions: no obstruction on M10 in .../bad/vru.lef
