First whole sign-off run
========================

The sign-off command ran once over every check, in both modes at SS, TT and FF, on the layout of
the first routed record (die 274.86 x 137.43 um, 88,911 synthesized cells, TRACKER_DEPTH 6). It took
65 minutes on 4 cores while other work shared the machine. The verdict was SIGNOFF FAIL with 24
checks passed and five failed: crossings, sdc, ir, drc and record.

.. list-table:: sign-off figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +19.7 / +134.1 / +184.5 ps
   * - hold slack, func and shift, SS / TT / FF
     - +17.2 / +14.4 / +7.8 ps
   * - setup slack, shift SS
     - +8,628 ps
   * - port skew, clock slew at TT
     - 8.6 ps, 33.1 ps
   * - clock latency (worst clock), clk_core mean arrival at SS
     - 424.9 ps (clk_cfg), 367.0 ps
   * - utilization, cell area, die
     - 61.5%, 15,544 um2, 37,774 um2
   * - router violations, DRC markers beyond the stock blocks'
     - 0, 1,360
   * - power at the workload (TT), of it the SRAMs
     - 303.5 mW, 247.5 mW
   * - static drop, VDD / VSS
     - 4.37% / 4.15%
   * - lines, branches covered; mutants caught (all, control)
     - 98.8%, 98.0%; 93.3%, 90.0%
   * - requests per 1,000 core cycles (workload run)
     - 1,000

Lines from the report::

    FAIL  crossings    3 of 5 items passed, 580 s
            fail unlisted/func: 1048 crossings with no [[crossing]] entry: u_link_fifo.gen_entry[7].word[129] (clk_lnk) to u_link_fifo.out_sop (clk_core)
    FAIL  sdc          17 of 21 items passed, 3517 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
            fail input_delay/shift: amo_data[0], amo_data[100], amo_data[101] and 160 more: no [[timing.port]] gives input_ns
    FAIL  ir           0 of 2 items passed, 2474 s
            fail drop/VDD: 4.3699 % (at most 2), 30.6 mV at gen_queue[12].u_queue.u_sram.u_macro (212.998, 16.08)
            fail drop/VSS: 4.1499 % (at most 2), 29 mV at gen_queue[8].u_queue.u_sram.u_macro (149.17, 16.08)
    FAIL  drc          3 of 5 items passed, 3618 s
            fail rule/M7.W.2: 124 of 'Max. horizontal width of M7 : 640nm' at (201.56, 13.96) in vru ... and 121 more
            fail rule/V6.S.1-2-3: 1236 of 'Min. spacing between V6 : 45nm' at (202.04, 13.96) in vru ... and 1233 more
    ERROR record       0 of 1 items passed, 0 s

Causes and fixes
----------------

Crossings. The qualified entry named the FIFO words by their RTL array name, which the netlist does
not carry; the words are ``u_link_fifo.gen_entry[*].word``. With that name the check passed (5 of
5) in a run of crossings alone on the same layout.

Port budgets. The constraints are shared by both modes, so the scan ports carry delays in func and
the functional ports in shift, but the limits give those ports no budget in that mode. The sign-off
configuration now gives each the figure of its interface (the scan ports that of the other clk_core
ports).

Static drop. The SRAMs dominate the power: each is taken at 7.7 mW from its Liberty view (the energy
of its two clock pins, both toggling every core cycle) plus the 1.8 mW that the limits add, 9.5 mW
where the specification takes 1.8 mW. The worst points are the 16 queue SRAMs along the south edge
(30.6 mV), then the packet buffer (19 mV); the worst standard cells drop 17.5 mV, so the grid below
M9 is short for the cells as well.

DRC. Both rules are broken only at the grid's stacks from M6 up to the M9 straps: the M7 landing of
each stack takes the 1.6 um width of the M9 strap, over the 0.64 um that M7 allows, and the V6
array under it is cut at too fine a pitch. No marker lies in the signal routing.

Record. runs/signoff.csv is written once a whole run on the final layout is recorded.

Passed in this run and not repeated since: design, bench, coverage, mutants, gatesim, size,
structure, equiv, rtl, placement, macros, grid, routing, power, corners, parasitics, slack, clocks,
electrical, constrained, exceptions, goals. Not applicable: antenna (the kit has no rules), frozen,
rebuilt, levels, faults.
