Release 2.3 layout
==================

Release 2.3 lays out again the RTL of release 2.2's function, with ECO 3's map lock folded in as a plain
register of the configuration block, and mends two faults of release 2.2: the AXI4-Lite handshake took
the reset of rst_core_n one clk_cfg cycle late, and the constraints bounded the read pointer's crossing
into clk_lnk by the clk_lnk period. Its final layout also restores the E1 loop's setup margin, which the
flow constraints of its first layouts had dropped. The floorplan, outline, pins, power grid and skew
groups are release 2.1's. Figures are sign-off's (``signoff run ... --only`` with the checks named) unless marked as the
flow's.

Faults and tests
----------------

With the fold alone, ``+test=resets`` of the testbench failed::

   MISMATCH at cycle 5807 (4118000): a read answered 0000000d (response 0) although rst_core_n fell
   2 cycles after its handshake

The handshake's reset came from ``core_hold``, a copy of the clk_core reset loaded only at the core
edges between clk_cfg edges, and from the clk_cfg synchronizer of rst_core_n. When the clk_core copy
falls at a core edge just before a clk_cfg edge, the clk_core logic takes its reset at that clk_cfg edge,
but ``core_hold`` loads only one core edge later, so the port's registers loaded once more at a clk_cfg
edge at which the logic behind them was already in reset.

The first mend copied the synchronizer's first stage into a second register loaded between clk_cfg
edges (layout A). Every testbench run passed on the RTL, but sign-off's crossing check refused it::

   fail reset/rst_core_n: rst_core_n to u_rst_core.stage1: stage 1 of 2 (u_rst_core.stage1) must feed
   one flip-flop of its own clock and nothing else, and feeds u_cfg.core_first_n, u_rst_core.stage2

A second synchronizer with its own first stage would pass that check, but two first stages can resolve
one pin edge in different cycles, which leaves the fault in place for a pin edge near a clock edge. The
released mend reads the synchronizer's output itself: in the core cycle that ends on a clk_cfg edge the
handshake reads the clk_core copy, and in the next cycle a register holding that cycle's value, so the
value that it reads does not change at a clk_cfg edge, in the RTL simulation or on silicon. Every run of
the testbench passes on the RTL (bench 16 of 16), and the run fails on the RTL without the mend.

The crossing bound: ``constraints/vru.sdc`` now bounds both directions of the link FIFO's crossing by the
shorter period. ``make check-crossing-bounds`` reads both modes' constraints as the timer resolves them::

   ok   func clk_core -> clk_lnk: 709 ps, at most 709
   ok   func clk_lnk -> clk_core: 709 ps, at most 709
   ok   func from ports: 709 ps, at most 709

and on release 2.2's constraints it reports ``MISS func clk_core -> clk_lnk: 800 ps, at most 709``.

Layouts
-------

=====  ===================================================  ==========  ==========  ===========  =============
name   RTL and flow                                         router      setup SS    hold FF      own checks
=====  ===================================================  ==========  ==========  ===========  =============
A      first mend (first-stage copy)                        0           +22.0 ps    -4.6 ps      not run
B      released mend, 20 ps more hold margin on chains      6 opens     --          --           --
       10 to 12
C      as B, packet buffer pin edges kept in global route   0           +34.5 ps    -7.5 ps      clk_cfg
                                                                                                 459.7 ps
D      as C, divider's data loads behind a buffer, 20 ps    0           +29.6 ps    +4.4 ps      all pass; E1
       more hold margin on every clk_core scan input                                             +35.4 ps
E      as D, the E1 loop's margin back in the flow          0           +15.6 ps    -1.4 ps      E1 +51.6 ps
       constraints                                                      (gate)      (gate)
F      as E, no chain starting on a clk_cfg flop, the       see below
       scan inputs' hold margin back to 5 ps
=====  ===================================================  ==========  ==========  ===========  =============

Hold on the scan inputs (A, C)
   Sign-off read hold at FF below zero on chain heads that are flops of the configuration block, on
   clk_cfg behind the divider: ``scan_in[10]`` to ``u_cfg.wdata_q[13]`` at -4.6 ps on A, where the
   flow's own extraction had read the design's worst hold at +2.5 ps after its repair. Timed in the
   flow's constraints on sign-off's parasitics the same path read -10.1 ps (-4.0 ps in the functional
   constraints), so the difference is the flow's extraction on the clk_cfg paths. B and C gave the three
   chain heads of A 20 ps less input delay in the flow, and on C the placement put a configuration flop
   at the head of chain 13 instead (``scan_in[13]`` to ``u_cfg.axi_rresp[1]``, -7.5 ps). D gives every
   clk_core scan input the 20 ps.

Open pins at the packet buffer (B)
   The router left 11 violations along the pin edges of packet buffer banks 2 and 6, and the repair
   took them to 4, then 6 opens at SRAM pins, which two more rounds did not clear (``more nets than
   tracks``). Global routing had planned the gcells along those edges at 121% of what detailed routing
   can fill, 3% of the die above 100%. Taking out every net routed within 1 um of the opens (213 nets)
   left 5,663 violations and within 2 um 82,131, so that was dropped. C keeps half of the horizontal
   tracks and a quarter of the vertical ones within 1.5 um of each packet buffer SRAM's pin edge in
   global routing (``flow/fastroute.tcl``); the tightest area fell to 105%, 0.1% of the die above 100%,
   and the router finished with no violation.

clk_cfg insertion (C)
   The project's clock tree check read the latest clk_cfg sink at 459.7 ps at SS against 450 (release
   2.1: 436.1 ps). The divider flop, placed among the clk_cfg registers before the tree, also drove its
   toggle gate and the scan buffer of its chain successor 77 um away, about 15 fF, which took its
   clock-to-output to 57.8 ps. D moves the kept scan buffer beside the flop and puts the other data
   loads behind a buffer there (``flow/cts_pre.tcl``).

Layout D
--------

D routed with no router violation. Its final layout, by the project's own checks: clk_core insertion
354.5 ps and clk_cfg 419.4 ps at SS (limits 380 and 450), every offset group within 8 ps of its listed
-85 ps, hold buffers 3.61% of the cell area with none on an SRAM input, SLVT 12.35% of instances,
utilization 62.11%, the spare and revision cells as synthesized, every scan chain shifting, no control
output unknown after reset, and 6 crossing bounds within their limits. The E1 loop reads +35.4 ps from
registers and +25.8 ps from the queue SRAMs at SS by the flow's extraction (release 2.1: +67.7 and +66.8
ps); the cause follows under `E1 loop margin (D)`_.

Sign-off's slack on D, from the whole run with ``--record``::

   func  SS setup  +29.6 ps  scan_in[13] -> gen_queue[13].u_queue.gen_place[0].desc[40]
   func  SS hold   +18.6 ps  gen_spare_loop[65].u_spare.gen_cells.u_flop0 -> u_tracker...blocks[3]
   func  FF hold    +4.4 ps  gen_queue[10].u_queue.stage_bits[19] -> gen_queue[9].u_queue.stage_bits[24]
   shift SS setup  +8,523.1 ps

``make handoff`` on D passed in 2,769 s, beside the whole run and a landing run: the views read
sign-off's slack within 0.1 ps in both modes at both corners, the skew table has 27 rows within 100 ps,
the pin order matches, and the resolved constraints hold 12 crossing bounds. ``make handoff-bad-input``
caught all seven damaged inputs.

The whole sign-off run with ``--record`` on D (5,434 s in the working tree, beside a landing run and the
hand-off) ended::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

No release run was made on D. The landing run on a clean clone rebuilt it and matched the base-layer
digest of that commit.

E1 loop margin (D)
------------------

The flow constraints of layouts B to D replaced the block that gave the loop's registers (the tracker,
the arbiter but its credit port registers, and the queue head state that the grant loads) 40 ps more
setup uncertainty than sign-off with the scan inputs' larger hold margin. Synthesis and every repair then
sized the loop's cells down to what meets sign-off's uncertainty alone, and a fix that takes one SLVT
spare stage with its detour (33 to 47 ps) no longer fitted. ``make check-e1-loop`` times the loop on the routed layout at SS with sign-off's
functional constraints on the flow's parasitics and fails below +40 ps. On D, rebuilt from its commit
(``afa5410``, base-layer digest matched), it read::

   MISS E1 from registers       37.8 ps (aimed at 40)  gen_queue[9].u_queue.stage_bits[21]$_DFF_P_/QN -> u_tracker.gen_vault[9].gen_entry[5].place_match[3]$_DFFE_PP_/D
   MISS E1 from queue_srams     28.4 ps (aimed at 40)  gen_queue[9].u_queue.u_sram.u_macro/rdata_out[22] -> u_tracker.gen_vault[9].gen_entry[5].place_match[3]$_DFFE_PP_/D
   FAIL e1_loop: 2 of 2 below the aimed margin

The flow's own report on the same layout reads +35.4 and +25.8 ps. E puts the block back unchanged.

Chain heads on clk_cfg (E)
--------------------------

E met the loop (+51.6 and +56.3 ps by the check) and routed with no violation, but the landing gate read
hold at FF at -1.4 ps::

   u_cfg.axi_rresp[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  286.18  284.78   -1.40 (VIOLATED)

Four chains (10 to 13) started on flops of the configuration block. Their scan inputs are timed from
clk_core's port budget (355 ps) into clk_cfg, behind the divider, with clk_cfg's 42.6 ps of setup
uncertainty. The hold repair at FF, with the 20 ps margin, left the flow's worst hold at +3.8 ps, and the
setup repair at SS then read these four paths at -82.5 ps in the flow's constraints, in which the scan
mode is left free and clk_cfg's capture clock may come through the divider's scan bypass, and shortened
them. In sign-off's functional constraints the same paths read -9.5 ps at SS after the hold repair, so
hold at FF with the margin and setup at SS had no common window. F stitches no chain from a clk_cfg flop
(``flow/scan_stitch.tcl`` moves the lowest clk_core unit of the stripe to the head, and stops if a chain
would still start on clk_cfg). The 20 ps hold margin then has no cause left, so the scan inputs take the
5 ps derived from sign-off's reference registers again, and the flow constraints equal release 2.2's.

Layout F
--------

F routed with no router violation, and the flow's setup repair at SS found nothing to mend (+3.1 ps in
the flow's constraints). The landing gate read +24.5 ps setup at SS and +4.9 ps hold at FF in func.
Its final layout, by the project's own checks (``make checks``, all pass):

==========================================  ====================  ====================
figure                                      F                     D
==========================================  ====================  ====================
E1 loop from registers, SS                  +54.8 ps              +37.8 ps
E1 loop from the queue SRAMs, SS            +51.0 ps              +28.4 ps
clk_core, clk_lnk, clk_cfg insertion, SS    356.0, 203.6, 415.0   354.5, 250.3, 419.4
clk_lnk and clk_cfg skew, SS                7.6 and 15.6 ps       7.5 and 17.9 ps
SRAM groups at their macro pins, SS         -92.7 to -83.2 ps     -93.0 to -80.5 ps
hold buffers, share of cell area            3.15%                 3.61%
SLVT share of instances                     6.90%                 12.35%
utilization                                 61.53%                62.11%
==========================================  ====================  ====================

Sign-off's slack on F, from the whole run with ``--record``::

   func  SS setup  +24.5 ps  u_atomic.alloc_line_q[3] -> u_req_path.s1_line[1]
   func  SS hold   +16.3 ps  gen_spare_loop[68].u_spare.gen_cells.u_flop0 -> u_tracker.gen_vault[5].gen_entry[1].region[6]/SI
   func  FF hold    +4.9 ps  gen_queue[10].u_queue.stage_bits[30] -> gen_queue[9].u_queue.stage_bits[40]/SI
   func  FF setup  +203.1 ps scan_in[6] -> gen_spare_core[1].u_spare.gen_cells.u_flop0/SI
   shift SS setup  +8,602.2 ps

The whole sign-off run with ``--record`` on F took about 2,810 s in the working tree, with a landing run on
a clean clone beside it, and ended::

   PASS  slack        36 of 36 items passed, 461 s
   PASS  bench        16 of 16 items passed, 1449 s
   PASS  gatesim      24 of 24 items passed, 2145 s
   PASS  power        4 of 4 items passed, 2229 s
   PASS  mutants      2 of 2 items passed, 2327 s
   PASS  ir           2 of 2 items passed, 2352 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 455 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: 75,573 cells in synthesis, cell area 14,988 um2, 93.64 mW at the workload, static drop
0.35% on VDD and 0.30% on VSS, no DRC marker beyond the stock blocks' rules, LVS passing. The default
mutant draw left the same three survivors as on D (the test enable of a packet buffer SRAM's read gate
check inverted, ``rtl/vru_vault_queue.sv:404`` read lane 0 of vault 14's queue stuck at 1, and a
counter's byte-3 step); the testbench is locked, so no test was added. The landing run on a clean clone
of the flow's commit passed 14 of 14 in 939 s beside this run.

``make handoff`` on F passed in 1,238 s, beside the release run: the views read sign-off's slack within
0.1 ps in both modes at both corners (setup func SS +24.6 ps against +24.5 ps), the skew table has 27
rows within 100 ps, the pin order matches, and the resolved constraints hold 12 crossing bounds. ``make
handoff-bad-input`` caught all seven damaged inputs.
