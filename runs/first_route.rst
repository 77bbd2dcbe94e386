First routed layout
===================

The complete design at TRACKER_DEPTH 6 (88,937 synthesized cells after the RTL's pipeline changes)
was taken through every stage to the merged GDS: floorplan, scan swap and stitching, placement, clock
tree with the scheduled offsets, repair, global and detailed routing, the ECO round, fill and the
final report. The die grew to 274.86 x 137.43 um (core 270.54 x 133.11 um) after the first routed
try came out at 66% utilization. Timing below is from extracted parasitics on the final database,
one corner a session, with the sign-off modes' constraints; it is the flow's own analysis, not the
sign-off command's.

.. image:: first_route.jpg

.. list-table:: final database
   :header-rows: 1

   * - figure
     - value
   * - cells (fill and taps aside), of them scan flops
     - 102,005, 22,232
   * - standard-cell area, SRAM area, utilization
     - 15,668 um2, 6,461 um2, 61.4%
   * - Vt mix of the cells
     - SLVT 8.7%, LVT 13.8%
   * - hold buffers
     - 4,444, 363 um2 (2.3% of cell area), 41 of them on SRAM inputs
   * - global route overflow, router violations
     - 0, 0 (4 after the first detailed route, closed by the ECO's reroute)
   * - run time, synthesis to GDS on 8 threads
     - 6 to 14 minutes

.. list-table:: timing by mode and corner (ps; worst slack of any path group)
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - func, SS
     - +4.3 (request outputs)
     - 0
     - +14.6
   * - func, FF
     - +159.6
     - 0
     - +6.7
   * - shift, SS
     - +8,527
     - 0
     - +14.6
   * - shift, FF
     - +8,738
     - 0
     - +6.7

.. list-table:: clocks at SS (FF), registers only, midway between early and late
   :header-rows: 1

   * - clock
     - mean insertion (ps)
     - skew (ps)
   * - clk_core
     - 342.2 (200.3)
     - 16.2 (12.3)
   * - clk_cfg
     - 416.2 (243.0)
     - 8.3 (6.6)
   * - clk_lnk
     - 243.0 (148.9)
     - 5.7 (7.5)

The SRAM groups sit 70 to 92 ps ahead of the clk_core registers at SS (listed -85) and about 50 ps
ahead at FF; the divider flop is 90 ps ahead at SS (listed -100). The project's own clock-tree,
floorplan, hold-buffer and Vt checks pass on this layout.

Causes and fixes on the way
---------------------------

Router violations at the packet buffer (2,974 markers, all at the eight 128x64 macros, none at the
64x64 ones). The 128x64 view ends its M4 supply bars 24 nm from the inner edge of its pins, and 52 of
its 210 pins lie in line with a bar. With the pin edges on M5 tracks, the router landed a via on
each pin, whose M4 enclosure reaches within 13 nm of the bar. The macros now sit on the site grid
where no M5 track crosses a pin, so pins are entered along M4; the pairs also keep a site between
their M1 to M3 obstructions (36 spacing markers). Result: 0 violations.

SRAM offsets lost at FF. With SLVT offset chains against an RVT tree, an offset of -72 ps at SS
became -24 ps at FF, too little for the SRAMs' 50 ps hold: the flow put 430 hold buffers on SRAM
inputs. The tree and the chains are now both LVT, so the offset scales with the tree: about -80 ps
at SS and -50 ps at FF.

clk_cfg insertion of 530 ps at SS. The divider flop (SDFHx1) drove its inverter, the flop's own
logic and a scan successor with a 150 ps edge. The divider flop, the inverter and the clock mux are
now placed together among the clk_cfg registers as SDFHx4, INVx4 and AO22x2 SLVT cells, and the
wire into the mux is kept from repair: 424 ps.

Hold at the divider's scan successor (-123 ps at SS). The divider's output is part of the clk_cfg
clock path, where repair puts no buffer. Its successor in the chain now reads it through a buffer of
its own, after which repair can pad the path.

ECO timing. In a session with both corners the latency of the generated clk_cfg mixes them, and
the repair reported -70 ps on AXI inputs that do not fail at either corner alone. The ECO now
repairs hold in a session of the fast corner and setup in one of the slow corner.

An SRAM group past the schedule's bound. Listed at -90 ps, the line store, farthest from the clock
pin, came out at -101 ps after routing; the SRAM groups are now listed at -85 ps.

Global route overflow of 28 edges, all on M6 over the packet buffer, where M1 to M4 are blocked by
the macros and M6 also carries the supply straps; detailed routing closed without violations. M6
keeps a reserve of 10% instead of the platform's 25%: 0 overflow.

Open
----

- The figures are the flow's own analysis; sign-off has not been run on this layout.
- The static IR drop of the flow's final report is 42 mV on VDD (6.7%), against 2% per rail, with
  the flow's default feed; the sign-off command's analysis with the block's feed points is the
  binding one and has not been run.
- 41 hold buffers on SRAM inputs against the aim of none, put there by the multi-corner repair after
  the tree; the per-corner analysis shows 19 ps of hold margin on SRAM inputs at FF.
- Equivalence of the netlists with the RTL has not yet been proved.
