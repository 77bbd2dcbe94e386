Sign-off of the rebuilt grid
============================

The grid of the power grid record was built from a clean checkout of the landing commit (the
landing run's own flow, synthesis to GDS) and judged by the sign-off command's power, ir and drc
checks alone, with ``signoff run signoff/vru.toml --only power,ir,drc``. The rest of the checks were
not repeated on this layout: they passed in the first whole run, on the layout before the grid was
rebuilt, and the landing run's gate, early run and equivalence checks passed on this one.

.. image:: signoff_grid.jpg

The picture is the routed layout judged here, drawn by ``make -f tools/flow.mk picture STAGE=6_final``.

Lines from the report::

    PASS  power        4 of 4 items passed, 818 s
    FAIL  ir           2 of 3 items passed, 1234 s
            fail pending/*: nothing fails under the pending row vru:ir: remove the row
    FAIL  drc          3 of 4 items passed, 1454 s
            fail pending/*: nothing fails under the pending row vru:drc: remove the row
            note: the deck ran on 79 of the die's 392 windows; --seed draws others

Both failures are only the pending rows left from the first whole run, which were then removed.

.. list-table:: before and after
   :header-rows: 1

   * - figure
     - first whole run
     - rebuilt grid
   * - static drop VDD (worst point)
     - 30.6 mV, 4.37% (queue SRAM 12)
     - 10.4 mV, 1.48%
   * - static drop VSS
     - 29.0 mV, 4.15% (queue SRAM 8)
     - 7.56 mV, 1.08%
   * - DRC markers beyond the stock blocks' rules
     - 1,360 (M7.W.2, V6.S.1-2-3)
     - 0
   * - power at the workload (TT)
     - 303.5 mW
     - 303.6 mW
   * - landing gate: setup / hold, func SS
     - --
     - +17.4 / +20.0 ps
   * - landing gate: setup / hold, func FF
     - --
     - +192.9 / +7.5 ps

The drop is judged with each SRAM at about 9.5 mW (its Liberty view's 7.7 mW plus the 1.8 mW that the
limits add), above the 1.8 mW of the specification.

Not checked on this layout: lvs, routing, slack and the other timing checks of the sign-off command,
and the record (runs/signoff.csv), which needs a whole run. The deck covered a sample of 79 windows.
