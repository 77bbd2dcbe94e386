Whole sign-off run on the final layout
======================================

The sign-off command ran once over every check, with ``--record``, on the layout of the sign-off
record of the rebuilt grid (the landing run's own flow from a clean checkout, synthesis to GDS). It
took 56 minutes on 8 cores. 28 checks passed; the one failure was the pending row left for the
record itself, which the run then wrote (runs/signoff.csv), so the row was removed::

    PASS  slack        36 of 36 items passed, 880 s
    PASS  drc          3 of 3 items passed, 1732 s
    PASS  ir           2 of 2 items passed, 1904 s
    PASS  mutants      2 of 2 items passed, 1933 s
    PASS  sdc          21 of 21 items passed, 3327 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row vru:record: remove the row
    SIGNOFF FAIL vru (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: sign-off figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +17.4 / +141.7 / +192.9 ps
   * - hold slack, func and shift, SS / FF
     - +20.0 / +7.5 ps
   * - setup slack, shift SS
     - +8,564 ps
   * - port skew, clock slew at TT
     - 5.3 ps, 35.6 ps
   * - mean clock arrival at SS, clk_core / clk_cfg / clk_lnk
     - 342.4 / 404.9 / 246.9 ps
   * - utilization, cell area, die
     - 61.6%, 15,559 um2, 37,774 um2
   * - router violations, DRC markers beyond the stock blocks'
     - 0, 0
   * - power at the workload (TT), of it the SRAMs
     - 303.6 mW, 247.5 mW
   * - static drop, worst rail
     - 1.48% (10.4 mV)
   * - lines, branches covered; mutants caught (all, control)
     - 98.8%, 98.0%; 93.3%, 90.0%
   * - requests per 1,000 core cycles (workload run)
     - 1,000

No whole run has been made since the row was removed, so no run has yet printed SIGNOFF PASS. The
equivalence checker of the flow's tools still has no answer on the design (signoff/pending).
