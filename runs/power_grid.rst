Power grid within the kit's rules
=================================

The first whole sign-off run on the routed layout failed drc on two rules, both only at the grid's
stacks from M6 up to the M9 straps, and ir at 4.37% (VDD) and 4.15% (VSS) against 2% per rail::

    fail rule/M7.W.2: 124 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 1236 of 'Min. spacing between V6 : 45nm'
    fail drop/VDD: 4.3699 % (at most 2), 30.6 mV at gen_queue[12].u_queue.u_sram.u_macro

Cause. Each stack landed on M7 as wide as the 1.6 um M9 strap above it, and its V6 array was cut at
the default pitch. The drop came from the SRAMs, each taken at 9.5 mW (its Liberty clock energy plus
the specification's 1.8 mW), and from the rails, which ran 4.32 um between M5 straps.

Fix. M7 now carries straps of its own, 0.544 um wide under each M9 strap, joined to M6 by V6 cuts at
0.078 um and to M8 and M9 in turn (V8 cuts at 0.114 um), so no wide shape lands on M7. M8 and M9
repeat every 10.8 um instead of 21.6, and M5 every 2.16 um instead of 4.32, which puts four straps
of each net over every SRAM and halves the rail length. The global route then overflowed on one M6
edge beside the packet buffer's middle channel, which was widened by 6 um.

.. image:: power_grid.jpg

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flow's own static drop, VDD / VSS (its default feed)
     - 42.0 / 37.8 mV
     - 16.6 / 10.2 mV
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - setup WNS, func SS; hold WNS, worse of SS and FF (ps)
     - +4.3; +6.7
     - +15.4; +1.0
   * - utilization, cell area
     - 61.4%, 15,668 um2
     - 61.3%, 15,617 um2
   * - hold buffers (share of cell area), of them on SRAM inputs
     - 4,444 (2.3%), 41
     - 4,542 (2.4%), 72
   * - clk_core, clk_cfg, clk_lnk mean insertion at SS (ps)
     - 342.2, 416.2, 243.0
     - 347.4, 411.0, 265.6

The SRAM groups sit 73 to 87 ps ahead of the registers at SS (listed -85) and the divider flop
90.5 ps (now listed -95, since at -100 it came out at -100.1 ps). The project's own checks of the
floorplan, clock tree (both corners), hold-buffer share and Vt mix pass on this layout.

Not run: the sign-off command's drc and ir on the new grid, so both rules and the drop at the
block's own feed points remain to be confirmed.
