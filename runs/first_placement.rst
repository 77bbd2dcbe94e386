First placement at 709 ps
=========================

The complete design at TRACKER_DEPTH 6 (83,348 synthesized cells) was placed on the designed
floorplan: die 265.68 x 132.84 um, core 261.36 x 128.52 um, 26 SRAMs placed by script, pins in
the neighbours' order on M5, the power grid from the rails to the M8/M9 mesh, every flop swapped
for its scan twin and sixteen chains stitched by location. Timing below is the functional mode at
the slow corner with placement parasitics and ideal clocks, scan flops, the clock gates, 5%
derates (10% on the SRAMs) and the setup uncertainty in. The first try on the 249.5 x 124.7 um die
of the estimate placed at 67% and was widened before this run.

.. image:: first_placement.jpg

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (taps and fill aside)
     - 92,010, of them 18,734 scan flops
   * - standard-cell area, SRAM area
     - 13,870 um2, 6,461 um2
   * - utilization (cells and SRAMs over the core)
     - 60.5%
   * - Vt mix of the cells
     - SLVT 8.6%, LVT 16.8%, RVT 74.6%
   * - run time, synthesis to placement
     - about 2 minutes on 8 threads

.. list-table:: worst slack by path group (ps)
   :header-rows: 1

   * - group
     - WNS
     - TNS
     - failing endpoints
   * - clk_core (other core paths)
     - -88.5
     - -12,866
     - 341
   * - tracker E1 (into the tracker)
     - -89.1
     - -1,198
     - 22
   * - buffer read (from the packet buffer)
     - +271.0
     - 0
     - 0
   * - queue read (from the vault queues)
     - +154.5
     - 0
     - 0
   * - SRAM inputs
     - -7.4
     - -12
     - 2
   * - input ports
     - +59.6
     - 0
     - 0
   * - output ports
     - +31.1
     - 0
     - 0
   * - clk_cfg, clk_lnk
     - +250.7, +275.5
     - 0
     - 0

The failing paths fall into four kinds:

- A vault head's slot into that vault's hold bit (``gen_queue[13].u_queue.head_slot`` to
  ``u_tracker.gen_vault[13].hold_q``, 15 cells, -89 ps). The compare against the live entries and
  the entry allocated in the same cycle is one level of logic too deep.
- The grant selecting the granted head's fields into the E2 registers (``gen_queue[10]`` prefetch to
  ``u_req_path.s2_tag``, 19 to 21 cells, -88 ps), and ``u_atomic.ready_any`` into the same registers
  and into ``buf_rd_row`` (13 cells, -80 ps). The write-back priority sits in series with the 16-way
  select.
- The 32-bit saturating error counters in ``u_cfg`` (13 cells, -80 ps).
- The credit check ``u_arbiter.crd_id_q`` to ``evt_crd_unexpected`` (14 cells, -78 ps).

Placement has had only electrical repair so far; timing repair runs after the clock tree. The
paths above are handed to the RTL with their depth, since a 16-way select behind the grant and a
32-bit increment do not fit one cycle at this corner without a register in between. The packet
buffer read, the ports and the queue reads have margin.

Not yet run: clock tree, routing, hold, the fast corner, and the shift mode's timing.
