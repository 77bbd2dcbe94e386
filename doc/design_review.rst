=============
Design review
=============

The plan was reviewed twice against the requirements, by working concrete
cases through it and recomputing its budgets. Each finding below has a failing
case that was shown on the plan, its severity, the fix now in the design, and
the test or run that covers it. Faults in the plan that later work found, and
that changed the architecture, are listed in the same form. Testbench runs are
named by their plusarg (``+test=NAME``). The ordering models are the runs of
``make model`` described in the specification's model checks. The project's
own checks are named by their make targets, and run records by their titles.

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
     - AXI is not ready and starts no response while rst_cfg_n or the clk_cfg copy of rst_core_n is asserted, and from the first clk_cfg edge at which the clk_core logic takes the reset of rst_core_n: the handshake reads the clk_core copy in the core cycle that ends on a clk_cfg edge, and that cycle's value in the next. Map and counters on clk_core. Cfg_phase reset with the divider only.
     - ``+test=resets``: a map write presented in the fourth core cycle after rst_core_n falls, at each phase of clk_cfg and of the ready pulse, answered OKAY after the release and read back, and reads with rst_core_n falling zero to two core cycles after the handshake. ``+test=cfg``: AXI write in the first clk_cfg cycle after each reset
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
     - ``+test=ordering``: a write and a read of its block in consecutive cycles held, an independent one not. The ``pipeline`` and ``pipeline_no_same_cycle`` model runs. The E1 paths in the run record "First placement at 709 ps" (see L2)
   * - R12
     - clk_cfg could not reach 450 ps from a balanced divider: 600 to 650 ps.
     - medium
     - Insertion delays are maxima, the divider flop is clocked 100 ps early and listed in the skew schedule, and the clk_core tree is built well under 380 ps.
     - ``make check-clock-tree`` on the routed design at SS and FF
   * - R13
     - An outline sized for the synthesized netlist (232 x 116 um) gave 65 to 71% after scan, buffering and hold.
     - medium
     - The outline is sized from the routed area, about 246 x 123 um at the estimate, and utilization is measured on the routed design.
     - ``make check-floorplan-routed``. The run record "First placement at 709 ps" (see L7)
   * - R14
     - SRAM write inputs alone needed about 7.5% of cell area in hold buffers.
     - medium
     - rclk and wclk of all SRAMs are clocked about 80 ps early, and the write and address paths are timed with the loss.
     - ``make check-hold-buffers`` on the routed design
   * - R15
     - An aligned and an offset request take lane 0 from banks 0, 4, 2 or 6, across four macro pairs.
     - medium
     - One-hot 4:1 select per bit in the request band, selects registered ahead of the SRAM read.
     - ``+test=basic``: every size at both 16-byte alignments. ``+test=mix`` with the buffer filled to 248 of its 256 chunks. The buffer read path group in the run record "First placement at 709 ps"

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
     - ``+test=resets``: each reset alone in mid-traffic. ``make check-reset-x``, in which no control output is unknown after any reset, on the RTL and the netlist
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

Later changes
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - At the planned tracker depth of 16 the first synthesis gave 111,525 cells, 36% above the planned 82,000 and beyond the 110,000 cells that one sign-off run can take.
     - high
     - ``TRACKER_DEPTH`` is 6, the bottom of the accepted range, which gave 83,348 cells. The derivation is in the specification's sizes.
     - The run record "First synthesis and the tracker depth". ``+test=ordering``: 6 writes of 128 bytes in flight to one vault with no stall, and a seventh held until a retire
   * - L2
     - At the first placement the hold bit missed by 89 ps. The plan's registered hold bits still compared the head and the next packet, read out of the prefetch, with every live entry in one cycle.
     - high
     - Each tracker entry keeps one match bit per prefetch place, set when the entry is allocated or a packet arrives, and the queue keeps the overlaps among its prefetched packets for the entry allocated in the same cycle. The hold bit is a select of registered bits, under the same hold rule.
     - The run record "First placement at 709 ps". ``+test=ordering``: full trackers in eight vaults and dependent packets in every prefetch place. The ``pipeline``, ``pipeline_no_same_cycle`` and ``pipeline_uncompared_granted`` model runs
   * - L3
     - At the first placement the select of the granted head's fields into the request path missed by 88 ps, because the 16-way select followed the round robin and the write-back priority in E1.
     - high
     - The request pipeline has five stages. Every vault copies its head request into registers, and E2 selects the granted vault's copy by the registered grant. A request shows on ``req_*`` five cycles after its grant.
     - The run record "First placement at 709 ps". ``+test=basic`` and ``+test=mix`` check every request against the reference model. ``+test=single_vault``: one vault of 32-byte reads granted in every cycle of its window
   * - L4
     - With the link table read two cycles after the grant (L3), the requests of one write leave its vault at most once every three core cycles. One vault fed only with writes of 32 bytes 16 off at the link's full rate gets a packet every 3.4 core cycles and issues one every 4.
     - medium
     - None, kept as a known limit. Only a vault fed with writes that split into several requests is slowed, the output across vaults still reaches one request per cycle, reads go back to back, and the host's limit of 64 packets per vault keeps a slowed queue from dropping.
     - ``+test=ordering``: the gaps of an independent stream in one vault, three cycles inside a write and one otherwise. ``+test=workload``
   * - L5
     - clk_cfg stands still while rst_core_n and rst_cfg_n are both asserted. After a joint release at power-up the clk_cfg reset synchronizers had never sampled a reset, so the AXI4-Lite handshake was unknown in a four-state simulation, and a joint reset in mid-run could stop clk_cfg before its registers saw the reset, with the ready signals left high.
     - high
     - The divider runs on for 6 core cycles into a joint reset. The clk_cfg synchronizers sample their pin together with the divider's restart hold, and rst_cfg_n has its own clk_core synchronizer (u_rst_div_cfg) for the divider. Any release order is allowed.
     - ``+test=resets``: joint resets released in either order and in the same cycle, with AXI4-Lite checked after each. ``make check-reset-x``: a joint reset at power-up and another in mid-run, released with rst_cfg_n first, on the RTL and the netlist
   * - L6
     - The parser's descriptor register drove the write data of all sixteen queue SRAMs, 1,024 loads on a path that loses the early SRAM clock, and the queue-full decision looped from the queues through the parser.
     - medium
     - Each queue copies the offered descriptor into a staging register beside its SRAM and refuses it by its own full flag, which counts the staged descriptor. A packet can be granted three cycles after the parser offers it.
     - ``+test=drops``: every queue filled to 64 and offered one more. ``+test=single_vault``
   * - L7
     - The die of the area estimate, 249.5 x 124.7 um, placed at 67% against the 62% target.
     - medium
     - The outline is set from the first synthesis and widened until the full design placed at 60.5% on a core of 261.36 x 128.52 um.
     - The run record "First placement at 709 ps". ``make check-floorplan-routed``

Implementation findings
=======================

These were found on the routed layouts and in the landing checks after the RTL freeze. None changed the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The skew schedule gave every SRAM group the reason that no SRAM input needs hold buffers at FF, yet the routed layouts carried 41 to 72 of them on SRAM write and address inputs. None of those inputs failed hold. The repair after the tree also pads ends that meet the 5 ps margin narrowly, and the SRAM write inputs stood at +16 to +23 ps at FF.
     - low
     - The SRAM chains start at the trunk of the tree (I2), which raises the worst SRAM input hold at FF to +24.7 ps before the repair, out of the range that it pads. No hold buffer sits on an SRAM input, and the schedule's reason states what the layout shows.
     - The run record "SRAM clock groups hung from the trunk of the tree". ``make check-hold-buffers``. The hand-off skew table
   * - I2
     - The SRAM clock chains started at the clk_core pin, and the register tree was delayed at its root until they could arrive 85 ps early. The chains then shared no clock path with the registers that launch into and capture from the SRAMs, so both ends of every SRAM path paid the 5% derate on their whole insertion at SS, and the SRAM reads were the block's critical paths.
     - medium
     - The chains start at the first branching net of the tree, and the register tree is delayed just below it. The common path is credited back (11.4 ps on the worst SRAM read), and the SRAM reads gained 26 ps at SS before the repair.
     - The run record "SRAM clock groups hung from the trunk of the tree". The sign-off slack check
   * - I3
     - With the chains from the trunk the divider flop, listed 95 ps early, came out 99.9 ps early at SS after routing, 0.1 ps inside the 100 ps bound of the skew schedule.
     - low
     - The divider is listed 85 ps early and comes out 85.6 ps early. The latest clk_cfg insertion is 420.4 ps against 450.
     - ``make check-clock-tree``. The hand-off skew table
   * - I4
     - The equivalence job of the flow never ended in an answer on the design. The reference holds unknown values (the prefetch ring's index read past its end in counts that the queue never reaches), which the job let the netlist match in any way, and the job's reset sequence set nothing, since every reset acts through a two-flop synchronizer.
     - medium
     - The job takes the reference's listed unknown values as free, names no reset and proves the netlist from any power-up. It stops when the reference shows an unknown value that is not listed.
     - ``make ci-equiv`` on the final netlist of the landing run, and the equivalence record in ``tools/``
   * - I5
     - The landing checks ran one after another and took about 55 minutes on a clean clone, against an aim of 30, and left the coverage check to the whole sign-off run.
     - low
     - The function checks, coverage included, run beside the flow with pinned core counts, the placed checks beside routing and the routed checks beside equivalence, which the equivalence checker now proves in under a minute. The critical path is the flow, whose ECO stage now also mends router markers (about eight minutes).
     - ``make ci``, which took 1,748 s (8 passed) on a clean clone of commit ``6010364`` with nothing else running, and 2,310 s on commit ``308f99a`` with a whole sign-off run sharing the machine

ECO 1
=====

This change was asked for after release 1.0 and is made as an ECO on its
routed layout, which gives release 1.1. It changes only the write rule of the
configuration registers and the value of ID. The make targets named in this
section are those of the commits of releases 1.1 and 1.2, since release 2.0
holds both ECOs in its RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The configuration master writes a register one byte at a time when its value fits in a byte. In release 1.0 a ``VAULT_MAP`` write with strobes 0001 returned SLVERR and left the map at its reset value, so the chip could not set its vault interleave.
     - high
     - A ``VAULT_MAP`` write is taken when its strobes include byte 0, and bytes that are not strobed count as zero in the range check. Writes of the other registers still need all four strobes. ID reads 0x56525502, whose low byte is the revision.
     - ``+test=cfg_bytes``, which fails on release 1.0's RTL; ``make equiv-eco1``; the run record "ECO 1: VAULT_MAP byte writes and ID revision 2"
   * - C2
     - Found by release 1.1's testbench after the release run, and present in release 1.0 too. When a vault queue refuses the descriptor of a 48, 80 or 112-byte write, the drop frees the chunk that slot 1, 2 or 3 held before the packet and leaks the one that its last flit took, because only the first chunk number bypasses the chunk list in the tail's cycle.
     - high
     - Fixed in release 1.2 by ECO 2. Every slot of the descriptor's chunk list takes the chunk number granted in the tail's cycle, as slot 0 does, so a queue-full drop frees exactly the chunks that its write took. A host that keeps no more than 64 packets outstanding to each vault never causes a queue-full drop, so releases 1.0 and 1.1 are exposed only to a host that breaks that rule.
     - ``+test=drops``, which fails on release 1.1's RTL and passes on release 1.2's RTL and netlists (listed in ``signoff/pending`` for release 1.1's configuration only); ``make equiv-eco2``; the run records "Queue-full drops of multi-chunk writes free the wrong chunk" and "ECO 2: a queue-full drop frees the chunks that its write took"

Release 2.0
===========

Release 2.0 keeps release 1.2's function and gates the SRAM clocks and some
register banks for power. This change to the architecture was reviewed in the
same way, from the requirements and the plan, before the RTL was changed. The
runs named below are release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - An SRAM gate built from ICGx1_ASAP7_75t_R, the cell of ``vru_icg``, drives the macro's 25 fF clock pin and its wire, about 30 fF, with 216 ps of delay and a 427 ps rise at SS, past the macro's 227 ps maximum transition, so all 52 gated pins fail slew. Its delay would also put each gate's clock pin about 300 ps ahead of the balanced leaves and come out of every enable path.
     - high
     - The SRAM gates are a larger kit ICG in a wrapper of their own, ``vru_sram_gate``, placed beside the clock pins: ICGx5_ASAP7_75t_SL (50 ps, 67 ps rise at SS) from release 2.0, ICGx8DC_ASAP7_75t_SL (32 ps, 42 ps rise) from release 2.5 (row M5). The slew, insertion and enable budgets are derived with its delay in the specification's clock gating section, and the skew schedule is derived again with the gates in place.
     - The slew check at every SRAM clock pin and the setup and hold checks of every gate's enable in the sign-off run at SS. The gate table of the flow's clock report. ``make check-clock-tree`` for the insertion and the offsets
   * - G2
     - At one request per cycle the request staging loads in every cycle, so a gate on it saves nothing, and its enable is the OR of the grants, the E1 loop's own result. The gate's setup and delay would come out of a loop that skew cannot shorten. A head prefetch place that takes the next packet on the last grant of its predecessor has the same fault.
     - high
     - No gate on the tracker entries, the request staging or any bank that loads on the E1 grant. The banks that would qualify (the head prefetch places, which only refills write, the enqueue staging and the 64 atomic contexts) are not gated either, because removing their load-enable multiplexers took the routed utilization of the kept outline below its target.
     - The E1 paths in the placed timing report of release 2.0, against release 1.2's
   * - G3
     - An enable that cannot use the grant must be a superset. For the packet buffer reads it keeps about 0.9 of the eight read gates open (about 27 mW, against 4 to 5 mW when exact), and a queue read gate opened whenever its head is on its last request costs 15 to 22 mW against about 1 mW. The total came to about 155 to 160 mW, over the goal of 150 mW.
     - medium
     - Every SRAM gate takes its macro's own read or write enable, which is a register or a decode of registers. The packet buffer's read enables are a register loaded from the granted request's bits, and a queue's read starts from its own counters, so no superset is used. The 1.8 mW that the power check adds to each SRAM, 46.8 mW in all, is not changed by gating.
     - The sign-off power check at the workload against 150 mW, by class against release 1.2's 303.5 mW, with the clock activity of each SRAM port
   * - G4
     - The testbench is fixed for this release, and a gate enable tied open changes no port value, so its mutant survives and the activity that the power goal rests on is checked by no test.
     - medium
     - Assertions in both SRAM wrappers stop the simulation when, with ``scan_mode`` at 0, an access meets a closed gate or a gate opens without an access, so every run of the testbench checks the gating.
     - Every testbench run on the RTL. A run with one enable broken, which the assertions must stop. The mutant draws of release 2.0

Release 2.1
===========

Release 2.1 is a new set of base layers with release 1.2's function. It gates
the register banks that release 2.0 left ungated, adds spare cells and a
revision field that a metal-only change can set, and takes an outline derived
again at 62% utilization. The next release is planned as a metal-only change on
this layout through the spare cells. The change was reviewed from the
requirements and the plan before the RTL was changed, by working cases through
it. The power estimate, the bank gates' enable budget, the outline arithmetic
and the room for the north edge's pins were found sound. The runs named below
are release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A metal-only change runs on the database that make rebuilds from the release commit, and the sign-off's base-layer comparison compares the result with that rebuild only. If a tool update, another thread count or a changed default places one cell differently, every check passes and the metal masks are drawn for cells that are not where the wafer has them.
     - high
     - The release commits a digest of its base layers, with every instance's name, master, location and orientation, fill included, together with its generator and the tools' versions. The ECO template's first step rebuilds the start database and stops before any edit when it does not match the digest.
     - ``make base-digest-check`` on the release run's rebuilt layout. ``make base-digest-bad-input`` and ``make eco-digest-bad-input``, which must stop on a layout with one cell moved
   * - P2
     - One spare NAND2 in series with a grant or hold term of the E1 loop costs 24 to 35 ps at SS by Vt, and a detour to a cluster 15 um away adds about 5 fF and 9 to 13 ps, 33 to 47 ps in all. Release 2.0 met the loop by +12.5 ps, so a fix there would not fit.
     - medium
     - SLVT clusters at about 10 um pitch among the tracker groups and the arbiter. The loop's margin is aimed at +40 ps at SS on the final layout. The specification states that a fix in the E1 loop that needs more than one spare stage needs new base layers.
     - The E1 paths on the final layout against releases 1.2 and 2.0 (run record "Release 2.1 layout"). The distance from each tracker and arbiter register to its nearest cluster in the flow's spare report
   * - P3
     - A fix in the link's write-side framing that needs one more state bit would take a clk_core spare flop, cut its clock pin from its leaf and join it to a clk_lnk leaf. Both trees' sinks change, the frozen clock tree comparison fails, a clk_lnk leaf held to 60 ps of skew gains an unbalanced sink, and a clk_lnk flop is left in a clk_core chain. A fix in the AXI4-Lite handshake does the same to clk_cfg.
     - medium
     - Each cluster's flops take the clock domain around them (clk_lnk beside the link FIFO and the flit port registers, clk_cfg beside the configuration block, clk_core elsewhere) and are stitched into that domain's chains.
     - The scan shift simulation through every chain (``make check-scan-shift``). The flow's listing of the spare flops by clock with their chains
   * - P4
     - A spare ICG with its clock tied low cannot be used without unbalancing the tree. A fix through it adds a new clock sink and moves flops onto its output. An ICGx1 takes about 98 ps at SS into a 16-flop bank, so the moved bank arrives that much late and its short input paths miss hold at FF by up to about 10 ps.
     - low
     - Each cluster's ICG is clocked from its domain's leaf before the tree is built, with its enable tied high and its output driving the cluster's spare flops, so that the tree balances it and a fix can gate those flops.
     - The clock-tree report's arrival at the spare flops against their leaf's mean, at SS and FF

Release 2.2
===========

Release 2.2 adds a lock to the address map and moves ID to revision 3, as a
metal-only change on release 2.1's layout through its spare cells (ECO 3). The
change was reviewed from the requirements and the plan in the same way, by
working cases through it. The strobe and refusal rules, the resets, a read
right after a locking write, the spare mix, the used flop's clock and chain,
hold into the lock flop at FF and the digest step were found sound. The runs
named below are release 2.2's. Its rows reuse the names L1 to L5 of the later
changes above, and are cited with the release.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The plan joined the lock's read by a spare OR ahead of ``response_data[31]``, on the path from the clk_cfg command registers through the decode and the read OR into the clk_core response register. That was the block's worst setup path in releases 1.1 and 1.2 (+29.0 ps), and clk_cfg arrives later than clk_core. The plan counted 10 to 15 ps a stage, which is the detour alone. An RVT spare stage near the configuration block costs about 35 to 50 ps at SS with its detour, so the OR left about -10 ps, and a metal-only change can neither resize nor add a cell to recover it.
     - high
     - Each RVT spare stage is budgeted at 35 to 50 ps at SS, and no term joins the read path into the response register. The lock's read joins ``axi_rdata[31]`` inside its OKAY select, a clk_core to clk_cfg path. The refusal joins the byte-0 strobe leaf of the range check. The set term follows the VAULT_MAP load enable, so the lock is set at the same edge as VAULT_SHIFT.
     - The slack of every joined path at SS and FF, read on release 2.1 before the change and on the ECO's final layout (``make eco3-joins``, the run record "ECO 3: map lock and revision 3"), tabulated in the specification's map lock section. The worst setup slack after the change is +10.5 ps at SS, into the lock, and +309.8 ps at FF
   * - L2
     - Release 2.1's byte-write run (``+test=cfg_bytes``) sets each bit from 5 to 31 under every strobe pattern that includes byte 0, and expects SLVERR where the bit's byte is strobed. Under the lock the write of bit 31 with strobes 1001 is accepted and sets MAP_LOCK, so the later writes of the same loop are refused where the run expects OKAY.
     - medium
     - In the ECO's testbench the loop ends at bit 30, and bit 31 is written in the lock run, with rst_core_n after each lock. The reference model and the specification's range check read bits 30:5.
     - The ECO's testbench on the patched RTL, with every run of release 2.1 and the lock cases at the end of ``+test=cfg_bytes`` (``+test=map_lock`` runs them alone); sign-off's bench on ``vru_eco3`` passed 16 of 16 items in the whole run with ``--record``
   * - L3
     - The patched RTL added a lock register and kept every spare flop tied low, so it held one register more than the netlist, whose lock is a spare flop. Paired by name, that flop's next state differs from the tied flop of the RTL, and the RTL's lock has no partner.
     - medium
     - In the patched RTL the lock register is the first flop of ``gen_spare_core[7]``, brought out of ``vru_spare`` by its parameter ``FLOP0_USED``, so both designs hold the same registers under the same names.
     - ``make equiv-eco3``, which proves the ECO's final netlist equivalent to the patched RTL
   * - L4
     - Release 2.1's clk_core insertion is 378.8 ps against 380, set by the spare flops. The router's incremental mode also moves neighbouring wires and clock trunks, whatever their wire type or dont_touch, and ECO 1 and ECO 2 rerouted 293 and 128 nets for 223 and 103 touched. The frozen clock-tree comparison checks cells, places and sinks, not arrivals, so a moved trunk could take clk_core past its limit unseen.
     - medium
     - Only the touched nets are routed, in a session read from the DEF with every other net held as special wiring, and their wiring is spliced back into release 2.1's DEF, which stops on any changed component, special wiring or untouched net. Clock arrivals, insertion and offsets are compared with release 2.1's, and the nets rerouted are held to those that the change touches.
     - Sign-off's frozen check on the ECO's layout, which holds the clock tree, pins, base layers and the layers V7, M8, V8 and M9 to release 2.1's: cells added, removed, moved and resized 0, nets rerouted 21 against the 22 touched. ``make metal-eco-bad-input``, in which the splice stops on a moved cell and on an untouched net that lost its wiring. The project's clock-tree check on the ECO's layout (``make checks-eco3``) reads release 2.1's insertion at both corners (clk_core 378.8 ps at SS, 224.4 ps at FF) and every offset group within 0.1 ps of release 2.1's
   * - L5
     - An access accepted before rst_cfg_n takes effect may or may not be applied, and its response is lost. A locking write cut in this way and retried meets the lock and is refused, although the map holds what was asked.
     - low
     - The interface specification tells the host to read ``VAULT_MAP`` before it retries a write that sets MAP_LOCK, and to retry only while bit 31 reads 0.
     - The lock cases of the ECO's ``+test=cfg_bytes`` (alone, ``+test=map_lock``), which sweep a locking write across rst_cfg_n and read ``VAULT_MAP`` back before the retry; they pass on the patched RTL

Release 2.3
===========

Release 2.3 is a new set of base layers with release 2.2's function, and it
mends two faults that were found in release 2.2 after its release, and one of
its own flow (M3). Row R7
above is brought up to date with the first. The runs named below are release
2.3's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - rst_core_n falls before a clk_cfg edge e1, the clk_core copy asserts at e2 and the clk_core logic takes its reset at e3, a clk_cfg edge. The handshake saw the reset only at e5, so the idle readies rose at e3, a map write presented after e3 completed its handshake at e5 and was lost, and BVALID never rose. A read whose handshake completed two clk_cfg edges before the clk_core logic took its reset was answered at that edge.
     - high
     - The handshake reads the clk_core copy of rst_core_n in the core cycle that ends on a clk_cfg edge, and that cycle's value in the next, so that it is in reset from the first clk_cfg edge at which the clk_core logic takes its reset values and what it reads never changes at a clk_cfg edge. A copy of the synchronizer's first stage would serve as well in simulation, but sign-off's crossing check refuses a first stage that feeds more than the second.
     - ``+test=resets``: a map write presented in the fourth core cycle after rst_core_n falls, at each phase of clk_cfg and of the ready pulse, must be answered OKAY after the release and read back, and a read must get no response when rst_core_n falls in the core cycle after the clk_cfg edge that follows its handshake. Both fail on the RTL without the mend, and the run passes on the RTL and the final netlist
   * - M2
     - The read pointer's Gray code into clk_lnk was bounded by one clk_lnk period (800 ps), but it takes a new code at every clk_core edge (709 ps). Pointers 2, 3 and 4 are 0011, 0010 and 0110, and if bit 2 of the last step lands before bit 0 of the one before, clk_lnk samples 0111, pointer 5.
     - medium
     - Both directions of the link FIFO's crossing are bounded by the shorter of the two periods, the source's update interval for a pointer and the destination's period for the entries read behind it. The reset pins keep their bound of one clk_core period, the shortest destination period.
     - ``make check-crossing-bounds``, which holds every maximum delay of both modes to that rule and fails on release 2.2's constraints, and sign-off's timing of the crossing at both corners
   * - M3
     - The flow constraints of release 2.3's first layouts no longer gave the E1 loop's registers 40 ps more setup uncertainty than sign-off, so synthesis and every repair sized the loop down to sign-off's uncertainty alone. The loop read +35.4 ps from registers and +25.8 ps from the queue SRAMs at SS, and one SLVT spare stage with its detour (33 to 47 ps, row P2) no longer fitted.
     - medium
     - The margin is back in the flow constraints. With it four scan chains started on clk_cfg flops, where hold at FF and setup at SS left no common window, so no chain starts on a clk_cfg flop.
     - ``make check-e1-loop`` (own checks and landing run), which fails below +40 ps at SS; it fails on the layout of release 2.3's earlier flow constraints, rebuilt from their commit (+37.8 and +28.4 ps)

Release 2.4
===========

Release 2.4 is a new set of base layers with release 2.3's function. It mends
one fault of release 2.3's layout, found after its release. The runs named below
are release 2.4's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - M4
     - On release 2.3's final layout a region of 20 um had its centre between the SRAMs of vault queues 12 and 13, and its cluster was placed on the nearest free block, 14 um away above the macros. The channels between the south SRAM pairs of vault queues 10 to 15 then held no cluster, and 226 registers there (AXI4-Lite port registers and the staging of vault queues 11 to 14) lay 24 to 33 um from any cluster. A metal-only fix there needs a detour about twice the 15 um on which the detour's cost of row P2 rests.
     - medium
     - The regions are drawn again around places where a cluster fits, and each cluster goes where it lies nearest its region's farthest row. Every channel between the south SRAM pairs now holds a cluster.
     - ``make check-spares`` (own checks), which fails where more than 1% of registers lie beyond 15 um of a cluster or any beyond 20 um; it fails on release 2.3's layout (24.03 and 33.25 um) and passes on release 2.4's (12.95 and 15.56 um)

Release 2.5
===========

Release 2.5 is a new set of base layers with release 2.4's function. It mends
one fault of release 2.4's layout, found after its release. The runs named below
are release 2.5's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - M5
     - The constraints allow 60 ps on every pin of a clock path, and nothing in the flow held the clock nets to it. On release 2.4's layout, with sign-off's parasitics, the 40 SRAM gate outputs read 60.0 to 62.4 ps at SS, because ICGx5_ASAP7_75t_SL rises 67 ps into 30 fF, and the clk_lnk tree's 116 um wire between two buffers read 68.1 ps at SS, 63.7 at TT and 62.1 at FF. Sign-off's electrical check does not apply the clock-path limit.
     - medium
     - The SRAM gates are ICGx8DC_ASAP7_75t_SL and the register-bank gates ICGx2_ASAP7_75t_R. The clock tree step sizes every clock buffer to 48 ps on the placement estimate and splits a long single-load net with a buffer halfway; the routed ECO sizes every clock buffer whose net reads over 54 ps on the flow's extraction.
     - ``make check-clock-slew`` (own checks), on sign-off's parasitics of every corner in both modes; it fails on release 2.4's layout (41 pins over 60 ps at SS, worst 68.07 ps) and passes on release 2.5's (worst 54.24 ps)
