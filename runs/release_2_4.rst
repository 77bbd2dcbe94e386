Release 2.4 layout
==================

Release 2.4 lays out release 2.3's RTL and constraints again, with the spare clusters placed so that
every register has one nearby. Release 2.3's final layout (F) had left the channels between the south
SRAM pairs without a cluster. The floorplan, outline, pins, power grid and skew groups are release 2.1's.
Figures are the project's own checks (``make checks``) unless marked as sign-off's or the flow's.

The fault
---------

The spare check on F's final DEF (md5 ``f8d88b96...``, equal to that of release 2.3's release run), with
the bounds that it now holds::

   every register          22234  median 5.75  p99 24.03  max 33.25  u_cfg.awaddr_q[0] -> gen_spare_cfg[0]
   tracker and arbiter      3950  median 4.05  p99  7.24  max 13.31
     MISS spare distance: every register: 99% within 24.03 um, limit 15.0
     MISS spare distance: every register: 33.25 um at most, limit 20.0

The flow's spare placement report on F shows the cause. The region of ``gen_spare_core[8]`` had its
centre at (214.0, 18.7) um, between the SRAMs of vault queues 12 and 13, and its cluster went to the
nearest free block, at (214.0, 32.7) um above the macros, 14.0 um off that centre. The region reached
into the channels on both sides of that macro pair, so no cluster stood in either channel, and the
registers there (AXI4-Lite port registers and the staging of vault queues 11 to 14) lay 24 to 33 um from
any cluster. A region's centre is the point nearest its farthest row, and the rows of a region are not
convex where it wraps around a macro pair.

The fix
-------

``flow/spare_regions.py`` cuts the regions as before, then draws the 20 um regions again around places
where a cluster fits outside the channels (each 2 um bin's nearest free block of the largest cluster's
shape). Each cluster moves to the place nearest the farthest row of its region, every row joins its
nearest cluster unless a tracker cluster lies nearer, and this repeats while the farthest row comes
nearer. Then, while it helps, the cluster whose rows its neighbours can best take over moves beside the
die's farthest row and the regions settle again. The tracker clusters are placed as before. On F's rough
placement (the input of the spare step), measured from the places written:

==================================  ==========  ==========
register to nearest cluster         F's step    new step
==================================  ==========  ==========
99% within                          25.3 um     13.1 um
farthest                            34.1 um     18.8 um
==================================  ==========  ==========

Layouts
-------

=====  ===================================================  ==========  ===============  ==============
name   flow                                                 router      clk_core latest  own checks
=====  ===================================================  ==========  ===============  ==============
G      clusters placed again                                0           380.3 ps         clock tree
                                                                                         fails
H      as G, gated banks' clock gates moved up a level      0           382.7 ps         clock tree
                                                                                         fails
I      as G, no delay stage that nears the insertion limit  0           356.1 ps         all pass
=====  ===================================================  ==========  ===============  ==============

G met the spare bounds (99% within 12.95 um, the farthest 15.56 um), but the clock-tree check read
clk_core's latest register at 380.3 ps at SS against the 380 ps limit, the registers' mean at 354.6 ps
(F: 330.6). The tree builder's top now branched at the root buffer, so the trunk from which the SRAM
chains hang lay at about (131, 37) um, where F's lay about 20 um further north. The flow's estimate of
the farthest group's earliest arrival then asked for a mean of 338.2 ps, three delay stages gave 320.7,
and a fourth took it to 345.4 ps (flow estimate). The latest registers are the 64 atomic contexts,
behind their bank gates, which arrive about 25 ps after the mean in F and G alike::

   clk_core_delay (4 stages)          107 ps
   clkbuf_leaf_15_clk_core            u_atomic.gen_context[62].u_icg.u_cell/CLK
   ICGx1, BUFx8, BUFx8 leaf           u_atomic.gen_context[62].chunk[1]/CLK  380.3 ps

H moved a bank gate up to its leaf buffer's input where its registers arrived later than half that
buffer's delay. On the placement estimate at the tree step the contexts read only 16 to 18 ps late
against a 34 ps stage, so two gates moved and the latest register read 382.7 ps. It was dropped.

I keeps G's placement and adds a delay stage only while the latest register stays 20 ps under the
limit on the placement estimate (on H the routed latest register read about 18 ps after the estimate at
the tree step, 346.8 ps mean and 18.0 ps for the latest context). The flow
stopped at three stages (the fourth would have given 363.9 ps), and every SRAM group still reached its
-85 ps offset within 2 ps at the tree step, because the first estimate of the farthest group's earliest
arrival was pessimistic. The final layout, by the project's own checks (``make checks``, all pass):

==========================================  ====================  ====================
figure                                      I                     F
==========================================  ====================  ====================
registers within 15 um of a cluster         99% within 12.95 um   99% within 24.03 um
farthest register from a cluster            15.56 um              33.25 um
tracker and arbiter registers, 99% within   7.68 um               7.24 um
E1 loop from registers, SS                  +68.6 ps              +54.8 ps
E1 loop from the queue SRAMs, SS            +61.3 ps              +51.0 ps
clk_core, clk_lnk, clk_cfg insertion, SS    356.1, 257.4, 397.6   356.0, 203.6, 415.0
clk_lnk and clk_cfg skew, SS                8.6 and 14.4 ps       7.6 and 15.6 ps
SRAM groups at their macro pins, SS         -92.7 to -85.9 ps     -92.7 to -83.2 ps
hold buffers, share of cell area            3.42%                 3.15%
SLVT share of instances                     10.44%                6.90%
utilization                                 61.49%                61.53%
==========================================  ====================  ====================

The tracker and arbiter figure rose because the clk_core clusters now leave the rows that a tracker
cluster covers to it; measured to the SLVT tracker clusters alone it reads 7.71 um on I and 7.75 um on
F. The clk_lnk tree is about 54 ps later than F's, within its 380 ps limit, and was not traced.

A ``signoff run --only timing`` on I read func setup +42.4 ps at SS and hold +6.6 ps at FF and +19.5 ps
at SS (F: +24.5, +4.9 and +16.3).

Sign-off's slack on I, from the whole run with ``--record``::

   func  SS setup  +42.4 ps  u_req_path.s4_data[129] -> u_req_path.req_data[35]
   func  SS hold   +19.5 ps  gen_spare_loop[88].u_spare.gen_cells.u_flop1 -> gen_queue[9].u_queue.pair[11]/SI
   func  FF hold    +6.6 ps  the same path
   func  FF setup  +198.1 ps scan_in[5] -> gen_queue[4].u_queue.issue_tag[3]/SI
   shift SS setup  +8,640.4 ps

The whole sign-off run with ``--record`` on I took 3,012 s in the working tree, with a landing run on a
clean clone and ``make handoff`` beside it, and ended::

   PASS  slack        36 of 36 items passed, 1239 s
   PASS  power        4 of 4 items passed, 1289 s
   PASS  ir           2 of 2 items passed, 1759 s
   PASS  gatesim      24 of 24 items passed, 2074 s
   PASS  mutants      2 of 2 items passed, 2242 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 439 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Power is 93.40 mW (F: 93.64), the static drop 0.46% on VDD and 0.32% on VSS, the cell area 14,974.7 um2
and the wire length 626,448 um (F: 639,611). The mutant draw left the same three survivors as on F.

The landing run on a clean clone of ``96e6952`` (I's flow, before the documents) passed 14 of 14 in
974 s; its flow rebuilt I's DEF byte for byte and the landing gate read the same slack as sign-off.
``make handoff`` passed in 1,163 s (every view's slack within 0.1 ps of sign-off's in both modes at both
corners), and ``make handoff-bad-input`` caught all seven damaged inputs.

Not run or not traced: the clk_lnk tree's later insertion (257.4 against 203.6 ps), and the placement
estimate's distance from the routed tree, on which the 20 ps of the delay-stage rule rests, was measured
on H alone.
