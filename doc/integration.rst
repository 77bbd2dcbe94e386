===========================
Chip integration of the VRU
===========================

The base die carries four Palmarosa-VRU blocks, one per link, each a hard
macro with its wide interfaces on the north edge, facing the link layer and
the vault switch. The outline is in the LEF. The first placement used a die
of 265.68 x 132.84 um (run record "First placement at 709 ps"). This
note gives what the chip needs to place, clock, reset and time the block. The
ports are specified in the interface specification.

Clocks
======

===========  ===========  ===========================================================
clock        period       source and arrival
===========  ===========  ===========================================================
clk_core     709 ps       base-die PLL, enters at the south centre; insertion at most
                          380 ps, with scheduled offsets within 100 ps of the balanced
                          tree at the SRAMs and the divider
clk_lnk      800 ps       forwarded by the link layer with the flits, enters at the
                          north-west beside the flit pins; insertion at most 380 ps,
                          skew 60 ps; asynchronous to clk_core
clk_cfg      1,418 ps     made inside the block from clk_core; insertion at most 450 ps,
                          skew 60 ps
===========  ===========  ===========================================================

clk_cfg never leaves the block. The configuration master runs on clk_core and
uses ``cfg_phase``, which is high in the clk_core cycle that ends on a rising
edge of clk_cfg, to launch and sample the AXI4-Lite signals on those edges.
Its paths are timed at one clk_cfg period against the 780 ps budget of the
port. The block's clk_core and clk_cfg trees are built together, so the
master's clk_core arrival must be within the block's budget of the mean
arrival at the port registers. In scan shift every clock runs at 10 ns and the
divider is bypassed.

The four blocks do not share clk_lnk, and the crossing from clk_lnk to
clk_core is inside the block's FIFO, so no chip-level path between the two
clocks is timed. The chip's constraints set the ports' external delays to the
budgets of the interface specification.

Resets and their sequencing
===========================

The three resets are active low and may be asserted asynchronously. The block
synchronizes each one in every domain that uses it, so it needs neither a
synchronized reset nor a particular release order from the chip.

* rst_core_n must be shared by the block, the vault switch's port for this
  link and the link layer's transmit side, because the block's token and
  credit state starts from zero with theirs. Hold it for at least 8 core
  cycles (5.7 ns) with clk_core running.
* rst_lnk_n is the reset of the link's forwarded-clock domain. It may be
  asserted alone at any time, for at least 3 clk_lnk cycles with clk_lnk
  running.
* rst_cfg_n resets the AXI4-Lite handshake only. Hold it for at least 8 core
  cycles with clk_core running.

At power-up, assert rst_core_n and rst_cfg_n together for at least 8 core
cycles with clk_core running, because the clock divider and ``cfg_phase``
start only from the reset of both. They may be released in any order, or in
the same cycle. The block then waits 64 core cycles before it advertises its
512 tokens to the link, and the switch advertises its credits. After the
release of rst_core_n alone, the same holds. A reset of one domain alone
leaves the others running, as the specification describes.

While both resets are asserted clk_cfg stops and ``cfg_phase`` is low, so the
configuration master must not expect clk_cfg edges then. When both are
released in the same cycle, ``cfg_phase`` marks the first clk_cfg edge 4 core
cycles later, and ``axi_arready`` is first offered 17 core cycles after the
release.

Pin order
=========

The north edge carries, from west to east, the link's ``clk_lnk``,
``rst_lnk_n`` and flit pins, ``tok_count``, the request pins in the vault
switch's order, the credit pins and the atomic line-return pins. The order is
generated from the port lists of the link layer and of the switch's port for
this link, so that the wires between the blocks run straight. The generated
pin order is part of the hand-off. If a neighbour's port list changes, the list is
edited and the pin order generated again, and the block's layout must be
rebuilt. The south edge carries clk_core at the centre, the resets, AXI4-Lite,
``cfg_phase`` and scan.

Hand-off views
==============

``make handoff`` writes these views of the final routed database:

===========  ===================================================================
view         content
===========  ===================================================================
GDS          layout with the SRAM macros as abstracts (no GDS exists for them)
LEF          abstract with pins on M5, obstructions, and the power pins on M9
Liberty      timing views at SS 0.63 V 100 C and at FF
netlist      the final Verilog netlist with scan chains stitched
SPEF         extracted parasitics of the routed block
SDC          the constraints of the func and shift modes
===========  ===================================================================

The generated pin order and the skew schedule are kept with the flow's
scripts and go with these views.

The SRAMs have only typical timing views, so their timing in every view is an
estimate. They are black boxes in LVS.

Skew schedule
=============

The skew schedule is a deliverable. It lists each group of clock pins that is
taken off the balanced clk_core tree after clock tree synthesis and driven at
an offset, with its members, its offset in ps and its reason. The SRAM clock
pins (the packet buffer in four pairs, the vault queues in eight pairs and the
line store) run 80 ps early so that no SRAM input needs hold buffers, and the
divider flop runs 100 ps early so that clk_cfg reaches its flops within 450
ps. No port register has an offset, so the port budgets hold as written. The
chip's timing must use the block's Liberty or SPEF, which carry these offsets.
The achieved arrival of every group is in the run records.

Power
=====

The block is fed at its M9 straps, which run north to south every 10.8 um for
each net and are the block's supply pins. The power grid is designed for a
static IR drop of at most 2% per rail inside the block, and the chip's share of
the drop must be budgeted on top of it, because the drops of the two levels
add. The sign-off analysis takes each SRAM at the power of its Liberty view
(about 7.7 mW at 1.41 GHz, from the energy of its two clock pins) plus the
1.8 mW of the specification, about 9.5 mW in all, so the grid is sized for
more than the specified load. The power figures come from the run records, from
the activity of the testbench's workload run, and they are estimates, because
the SRAMs have only typical views.
