SRAM clock groups hung from the trunk of the tree
=================================================

The 13 SRAM groups and the divider flop are taken off the clk_core tree before it is built and hung
back on chains of LVT buffers at their listed offsets (-85 ps for the SRAMs and -95 ps for the
divider, at SS). Until this run the chains started at the clk_core pin, and the whole register tree
was delayed at its root by BUFx4 stages until the farthest chain could arrive that early. The skew
schedule gave every SRAM group the reason that no SRAM input then needs hold buffers at FF, but the
routed layouts carried 41 to 72 of them on SRAM inputs. Both variants below start from one
placement (the main flow's rebuild), and every figure is the flow's own analysis with the sign-off
constraints, one corner a session, unless said otherwise.

Hold buffers on SRAM inputs
---------------------------

On the layout of the last sign-off run, 72 hold buffers sit on SRAM inputs (71 on ``wdata_in``,
one on ``raddr_in``), mostly on the vault queues 10 to 15. Each is a single BUFx2 that drives
nothing but the SRAM pin, while the inverter before it also drives the head prefetch logic. The
rebuilt layout of the same flow has 34 (31 ``wdata_in``, 3 ``raddr_in``). With these buffers
taken out, the worst SRAM input still meets hold by 13.9 ps at FF, and the 34 buffered pins of the
rebuilt layout by 16.5 to 32.2 ps. Just before the repair after the tree no SRAM input is within
the 5 ps hold margin at either corner. The worst is a line store write at FF::

   185.9   u_atomic.amo_data_q[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   245.1   u_atomic.u_line_lo.u_macro/wdata_in[54] (fakeregfile_64x64)   data arrival
   173.2   u_atomic.u_line_lo.u_macro/wclk (fakeregfile_64x64)
     8.0   clock uncertainty
     0.0   clock reconvergence pessimism
    50.0   library hold time
    13.9   slack (MET)

The buffers therefore mend no failing check. The timing repair after the tree also pads ends that
meet the hold margin narrowly, and the SRAM write inputs at +16 to +23 ps fell in that range. The
same repair limited to failing ends put none on SRAM inputs. Neither the offset left at FF (about
-50 ps), nor the derate (the 10% on the SRAMs applies to their delays, and the 50 ps hold is taken
in full), nor the chains' cells cause them.

Chains from the trunk
---------------------

A chain from the clock pin shares no clock path with the registers that launch into and capture from
the SRAM, so both ends of every SRAM path pay the 5% derate on their whole insertion. The clock
pin's own edge, which arrived at 42 ps early and 59 ps late at SS behind the 15 loads of the pin
net, was not credited back either. The root delay that let the chains arrive early was two BUFx4
stages (71 ps at SS, 40 ps at FF).

The chains now start at the trunk, the first net of the tree that branches (the output of
``clkbuf_1_0_0_clk_core`` in the middle of the die), and the register tree is delayed below the
trunk instead of at its root. The stage next to the branches is of the trunk buffer's own cell,
since a BUFx4 there took 59 ps to drive the three branches. The farthest groups still need that
delay (four stages, 105 ps at SS and 62 ps at FF), because a chain of 180 um (the line store) takes
longer from the trunk than the registers' own tree, less the 85 ps offset. The clock pin now drives
one buffer, so its edge arrives at 4 to 6 ps, and the path down to the trunk is credited::

   [INFO FLW-0950] clk_core registers: mean arrival 336.3 ps at the slow corner after 4 delay
   buffers below the trunk clknet_1_0_0_clk_core, 341.1 needed

   worst SRAM read at SS, launch (late) and capture (early, one period later)
    272.6 ^ gen_queue[4].u_queue.u_sram.u_macro/rclk (fakeregfile_64x64)
   1017.4 ^ u_tracker.gen_vault[4].gen_entry[3].place_match[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     11.4   clock reconvergence pessimism

   the same with chains from the clock pin
    285.4 ^ gen_queue[11].u_queue.u_sram.u_macro/rclk (fakeregfile_64x64)
   1022.2 ^ u_tracker.gen_vault[11].gen_entry[2].place_match[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.0   clock reconvergence pessimism

On the worst SRAM read path of each variant the clock gives 47 ps instead of 28. Before the repair,
the SRAM reads gain 26 ps at SS and the SRAM inputs' hold at FF rises from +13.9 to +24.7 ps, out of
the range that the repair pads. After the repair the worst setup is lower than before (+14.7 against
+19.3 ps). The repair runs until every end meets its margin and also resizes cells on paths with
slack to spare, so the figure that it leaves says less about the clock than the one before it. The
trunk variant is kept for the hold buffers that it saves and the slack that it gains before the
repair. Routed, it also met setup at SS before the ECO (+11.2 ps, against -7.8 ps).

.. list-table:: clock tree stage (4_cts), func, placement parasitics
   :header-rows: 1

   * - figure
     - chains from the clock pin
     - chains from the trunk
   * - delay stages for the registers, at SS (early edge)
     - 2 at the root, 71 ps
     - 4 below the trunk, 105 ps
   * - clk_core, clk_cfg mean insertion at SS (ps)
     - 345.7, 404.0
     - 337.7, 389.7
   * - SRAM offsets at SS, divider (ps)
     - -76.9 to -89.3, -92.3
     - -77.4 to -88.9, -98.6
   * - SRAM offsets at FF (ps)
     - -41.8 to -53.3
     - -46.7 to -52.3
   * - worst SRAM read setup at SS, before and after the repair (ps)
     - +58.7, +19.3
     - +84.3, +15.3
   * - worst SRAM input setup at SS, after the repair (ps)
     - +62.2
     - +26.9
   * - worst SRAM input hold at FF, before and after the repair (ps)
     - +13.9, +15.9
     - +24.7, +23.1
   * - setup WNS, TNS at SS (ps)
     - +19.3, 0
     - +14.7, 0
   * - hold WNS at FF, SS (ps)
     - +5.8, +18.5
     - +5.5, +18.8
   * - hold buffers, of them on SRAM inputs
     - 2,374, 31
     - 1,859, 0

The trunk variant was then routed and taken through the ECO and the final stage. The other column is
the main flow's rebuild from the same placement.

.. list-table:: final database, func, extracted parasitics
   :header-rows: 1

   * - figure
     - chains from the clock pin
     - chains from the trunk
   * - setup WNS at SS before the ECO (ps)
     - -7.8
     - +11.2 (no setup ECO)
   * - hold WNS at FF before and after the ECO (ps)
     - -3.8, +4.5 (29 buffers)
     - -2.1, +2.2 (17 buffers)
   * - setup WNS at SS, hold WNS at FF, final (ps)
     - +10.3, +6.5
     - +11.1, +4.6
   * - worst SRAM input hold at FF (ps)
     - +19.0
     - +23.3
   * - hold buffers (share of cell area), of them on SRAM inputs
     - 3,875 (2.07%), 34
     - 3,376 (1.83%), 0
   * - router violations
     - 0
     - 0

The project's clock tree check passes on the routed trunk variant at both corners (clk_core
352.5 ps, clk_cfg 403.9 ps at SS, every group within its band). The sign-off command's slack check
alone passed on its final layout, with the worst hold at FF on a scan input path, not at an SRAM::

    PASS  slack        36 of 36 items passed, 827 s
    figures: period_ns=0.709 setup_slack_ns=0.020294 hold_slack_ns=0.006436

Its worst setup at SS (+20.3 ps) is a vault queue read into the tracker, and shift holds +7.0 ps at
FF.

Open
----

- The divider came out at -99.9 ps at SS after routing (listed -95), just inside the 100 ps bound.
- Of sign-off only the slack check was run on the trunk variant. Its clock, electrical, DRC,
  antenna and LVS checks are not run, and its GDS was not rebuilt. Its hold at FF (+6.4 ps in
  sign-off, +4.6 ps in the flow's analysis) was not compared with a sign-off run of the other
  layout from the same placement, and is below the +7.5 ps of the last whole sign-off run.
- The shift mode was not compared at the clock tree stage.

Divider offset
--------------

With the chains from the trunk the divider flop, listed 95 ps early, came out 99.9 ps early at SS
after routing, 0.1 ps inside the schedule's bound of 100 ps. The clk_cfg insertion had room
(403.9 ps against 450), so the divider is now listed 85 ps early. The layout was rebuilt from the
clock tree stage with that change alone and checked with the project's own checks and with the
sign-off command's slack and electrical checks::

    [INFO FLW-0951] clock group clk_divider: 10 buffers over 106 um, arrival 251.1 ps for 251.3 (offset -85, off by -0.2)
      ok   clk_cfg insertion: 420.4 ps over 224 sinks, least 411.4 (limit 450)
      ok   offset clk_divider: 1 sinks at -85.6 to -85.6 ps, listed -85.0 (within 30.0, and 100.0 of the tree)
    PASS  slack        36 of 36 items passed, 853 s
    figures: period_ns=0.709 setup_slack_ns=0.044734 hold_slack_ns=0.006747

.. list-table:: final database, trunk chains, divider listed at -95 and at -85 ps
   :header-rows: 1

   * - figure
     - divider at -95 ps
     - divider at -85 ps
   * - divider offset at SS after routing (ps)
     - -99.9
     - -85.6
   * - clk_cfg latest insertion at SS (ps)
     - 403.9
     - 420.4
   * - sign-off setup slack, func SS (ps)
     - +20.3
     - +44.7
   * - sign-off hold slack, FF (ps)
     - +6.4
     - +6.7
   * - hold buffers (share of cell area), of them on SRAM inputs
     - 3,376 (1.83%), 0
     - 3,825 (2.05%), 0

The setup figure moved by more than the divider's 10 ps because the repairs after the tree and after
routing start from different slacks and end on different paths; the worst setup path of this layout
is reported by the whole sign-off run that follows.
