=============
Design review
=============

The plan was reviewed twice against the requirements, by working concrete
cases through it and recomputing its budgets. Each finding below has a failing
case that was shown on the plan, its severity, the fix now in the design, and
the test or run that covers it. Testbench runs are named by their plusarg
(``+test=NAME``). The ordering models are the runs of ``make -C formal``
described in the specification's model checks.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two links each add 1 to an address holding 5. Both read 5 and both write back 6, because the switch could not tell an atomic read from a read.
     - high
     - ``req_kind`` tells atomic reads and write-backs apart, and the switch holds the block against other links until the write-back.
     - ``+test=atomics`` checks the kind of every request and the line end to end. The switch's duty is in the interface specification
   * - R2
     - The tracker counted 32-byte requests, so a vault at depth 16 stalled with three 128-byte writes in flight.
     - high
     - One entry per write, masked write or atomic packet, with region, block mask and credits owed.
     - ``+test=ordering``: TRACKER_DEPTH writes of 128 bytes in flight to one vault with no stall, and one more held
   * - R3
     - A 128-byte write 16 bytes off crossed into the next vault, and a read there passed it.
     - medium
     - A packet never crosses a 128-byte boundary, the map is 128-byte or coarser, and the parser drops and counts a packet that breaks the rule.
     - ``+test=drops``: a packet across the boundary is dropped, counted and its tokens returned
   * - R4
     - Two atomics of one vault returned out of order and the second overwrote the single pending write-back. A read's credit with id 0 retired slot 0. More atomics than lines could be granted.
     - medium
     - Line free list in the grant, ready list of returned lines with write-backs first, ``crd_retire`` so that only writes and write-backs retire, one credit per request.
     - ``+test=atomics``: lines returned in reverse order, 68 atomics on 64 lines. ``+test=ordering``: read credits with every id while writes are live
   * - R5
     - The throughput goal could not be met with writes: the link gives at most 0.886 flits per core cycle, and a 64-byte write makes 0.4 requests per flit.
     - medium
     - The workload run is a read-heavy mix at the link's full rate, measured before the link stops. A second run shows one flit per core cycle taken.
     - ``+test=workload`` (req_per_kcycle, flit_per_kcycle) and ``+test=input_rate``
   * - R6
     - After rst_core_n a stale line return fed a new atomic and a stale credit retired a new slot.
     - high
     - The switch's port shares rst_core_n. Credit counters start at 0 and the switch advertises its credits.
     - ``+test=resets``: rst_core_n in mid-traffic, then a credit and a line return in the first cycle after it
   * - R7
     - With rst_core_n alone a map write completed OKAY and was lost, and cfg_phase read low while clk_cfg ran.
     - high
     - AXI is not ready while rst_cfg_n or the clk_cfg copy of rst_core_n is asserted. Map and counters on clk_core. Cfg_phase reset with the divider only.
     - ``+test=resets`` and ``+test=cfg``: AXI write during rst_core_n alone and in the first clk_cfg cycle after each reset
   * - R8
     - With 64 lines in use a 65th atomic was granted and its line reused.
     - high
     - A free line is part of the atomic grant condition.
     - ``+test=atomics``: 68 atomics on 64 lines
   * - R9
     - Flits refused in rst_lnk_n never returned their tokens, and the pool shrank with each reset.
     - medium
     - rst_lnk_n is the link's own reset, so it sends nothing meanwhile. A cut packet is dropped whole with its header's tokens.
     - ``+test=resets``: rst_lnk_n in mid-packet. The link model's pool is back at 512 when traffic stops
   * - R10
     - Two drops in consecutive core cycles were counted once crossing into clk_cfg.
     - medium
     - Counters are kept on clk_core and read over the timed path.
     - ``+test=drops`` and ``+test=cfg``: drops and events in consecutive cycles, counters read over AXI
   * - R11
     - The tracker loop (about 823 ps of compare, round robin and allocation) could not close against about 680 ps, and skew cannot shorten a loop.
     - high
     - Hold bits registered one cycle ahead and selected by the grant, with the entry allocated in the same cycle. E1 is a bit select, the round robin and the slot enables.
     - ``+test=ordering``: a write and a read of its block in consecutive cycles held, an independent one not. The ``pipeline`` model and the placed timing report of the E1 paths
   * - R12
     - clk_cfg could not reach 450 ps from a balanced divider: 600 to 650 ps.
     - medium
     - Insertion delays are maxima, the divider flop is clocked 100 ps early and listed in the skew schedule, and the clk_core tree is built well under 380 ps.
     - the insertion delay and skew check after the clock tree, on the routed design
   * - R13
     - An outline sized for the synthesized netlist (232 x 116 um) gave 65 to 71% after scan, buffering and hold.
     - medium
     - The outline is sized from the routed area, about 246 x 123 um at the estimate, and utilization is measured on the routed design.
     - the floorplan check on the routed design
   * - R14
     - SRAM write inputs alone needed about 7.5% of cell area in hold buffers.
     - medium
     - rclk and wclk of all SRAMs are clocked about 80 ps early, and the write and address paths are timed with the loss.
     - the hold-buffer share check at FF after routing
   * - R15
     - An aligned and an offset request take lane 0 from banks 0, 4, 2 or 6, across four macro pairs.
     - medium
     - One-hot 4:1 select per bit in the request band, selects registered ahead of the SRAM read.
     - ``+test=basic``: both alignments from every chunk parity. The placed timing report of the read path

Second review
=============

All five cases held for the plan as first fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Atomic write-backs on two links deadlock. One link's write-back waits for a credit, or queues behind the other link's request, which waits for the first link's lock.
     - high
     - An atomic read is granted only with two credits and keeps the second for its write-back, and the switch lets write-backs pass requests blocked by its lock. Both halves are needed.
     - ``messages_plan``, ``messages_reserve_only`` and ``messages_pass_only`` deadlock, and ``messages`` does not. ``+test=credits``: atomic reads keep a credit for their write-backs, which issue with the counter at 0
   * - S2
     - An asynchronous reset assertion reached synchronous logic that must keep its state through another domain's reset.
     - medium
     - Reset synchronizers are two plain flops that sample the raw reset, so assertion is synchronous as well as release.
     - ``+test=resets``: each reset alone in mid-traffic. The four-state reset simulation, in which no control output is unknown after any reset
   * - S3
     - Packets in flight across rst_core_n alone added their tokens to the new pool and overflowed the buffer.
     - high
     - After rst_core_n the block waits 64 core cycles, discarding every flit, before it advertises its tokens.
     - ``+test=resets``: rst_core_n while a packet is still in the link's forwarded path. The pool never exceeds 512
   * - S4
     - A header refused around rst_lnk_n lost its packet and its tokens.
     - medium
     - rst_lnk_n does not gate acceptance. The first flit after it carries a cut mark, and the parser drops the open packet as cut.
     - ``+test=resets``: a header in the first clk_lnk cycle after the release is taken, and a header in the port register at the assertion is dropped as cut
   * - S5
     - A two-entry head prefetch could not grant one request per cycle from one vault.
     - medium
     - The prefetch holds four packets and starts SRAM reads ahead, counting those in flight.
     - ``+test=single_vault`` (single_vault_req_per_kcycle)
