Release 2.5 layout
==================

Release 2.5 lays out release 2.4's function again with every clock-path pin within the 60 ps that the
constraints allow (``set_max_transition 60 -clock_path [all_clocks]``). Release 2.4 missed that limit on
41 pins at SS and one at TT and FF (``runs/clock_slew_2_4.rst``). The floorplan, outline, pins, power grid,
spare regions and skew groups are release 2.4's. Figures are the project's own checks (``make checks``)
unless marked as sign-off's or the flow's.

Causes
------

Two kinds of pin were over the limit on release 2.4:

- The 40 SRAM gate outputs, 59.4 to 62.4 ps at SS. The gate, ICGx5_ASAP7_75t_SL, takes 67 ps of rise
  into the macro clock pin and its wire (about 30 fF) by its Liberty table, so it meets the macro's
  227 ps but not the clock-path limit.
- ``clkbuf_leaf_0_clk_lnk/A``, 68.07 ps at SS, at the end of a single 116 um wire from the clk_lnk tree's
  root buffer (BUFx12f) at x 6 um to the next buffer at x 122 um along the north edge. The flow's own
  extraction read this wire at 53.6 ps.

The clock tree step sized nothing for slew, and the routed flow had no clock slew repair.

Fix
---

- The SRAM gates are ICGx8DC_ASAP7_75t_SL: 42 ps of rise into 30 fF and 32 ps of delay at SS, against
  67 and 50 ps, with a clock pin of 5.9 fF.
- At the clock tree step (``flow/cts_post.tcl``) every tree buffer and delay stage is sized up through
  the tree's own cells until its net reads at most 48 ps on the placement estimate, and a net with a
  single load that the largest cell still leaves over gets a buffer halfway. Each skew chain's last buffer
  is the cell nearest the offset among those within the same 48 ps, and a chain gets up to two more
  stages when the strongest cells leave its group early.
- The routed ECO (``flow/eco.tcl``) starts with a session at the slow corner that sizes every clock
  buffer whose net reads over 54 ps on the flow's extraction one step up, legalizes, reroutes the nets
  that changed and extracts again, for up to four rounds. Clock gates, spare cells and the largest
  buffer are reported and left.
- The register-bank gates (``vru_icg``) are ICGx2_ASAP7_75t_R in place of ICGx1 (see layout K).

The 48 ps at the tree step leaves room for the estimate, which read up to 18 ps under the routed
extraction on the gated banks' subtrees of a trial layout. The 54 ps of the routed session leaves room for
the difference between the flow's extraction and sign-off's: on release 2.4's layout the two agreed within
2.3 ps on every clock pin but the long clk_lnk wire (14.5 ps), which the halfway buffer now splits.

Layouts
-------

=====  ==============================================  =================================  ==============
name   flow                                            routed clock session (flow's       clock-path
                                                       extraction, SS)                    slew check
=====  ==============================================  =================================  ==============
J      ICGx8DC SRAM gates, clock nets sized at the     none                               1 pin over
       tree step, no routed session                                                       at SS, 65.72
K      J with the routed clock session                 3 nets over 54 ps; one left at     not run
                                                       60.3 ps, behind a bank gate
L      K with ICGx2 bank gates                         none over 54 ps, worst 53.6 ps     all pass,
                                                                                          54.24 ps
=====  ==============================================  =================================  ==============

J was built from the clock tree step's changes before they were committed and is not reproducible from
a commit. ``signoff run --only timing`` on it passed electrical, parasitics, slack and corners, and the
SRAM gates and the clk_lnk wire met the limit, but ``make check-clock-slew`` failed on one pin,
``clkbuf_leaf_3__023910_/A``, at 65.72 ps at SS (52.78 at TT, 46.90 at FF). The placement estimate had
read that net at 48.0 ps and the flow's extraction read it at 64.4 ps.

K added the routed session. It sized that net's driver up in three rounds, and left two nets: the
clk_core leaf ``clknet_leaf_12_clk_core`` at 54.4 ps on the largest buffer, and the output of the bank gate
``gen_queue[8].u_queue.gen_place[1].u_icg.u_cell`` at 57.6 ps. That gate, ICGx1_ASAP7_75t_R, takes about
14 ps of rise per fF at SS, and it drives its subtree's root buffer 5 um away, 3.7 fF with the wire up to
the clock layers (release 2.4 had the same buffer 1.4 um away and read 40.5 ps). A step that made the
gate's load buffer smaller was tried in K: the legalized and rerouted net read 60.3 ps, and the step was
dropped. ICGx2_ASAP7_75t_R has the same clock pin (2.06 fF) and about 5% more area, and takes half the
rise per fF, so every bank gate took it.

L is the release. The routed session found no clock net over 54 ps (worst 53.6 ps on
``clknet_leaf_2_clk_core``) and changed nothing. On L sign-off's extraction read at most 3.74 ps more
than the flow's on any clock pin (``clkbuf_leaf_0_clk_lnk/A``, 39.76 against 43.50 ps).

Results
-------

``make check-clock-slew`` on L with the parasitics of ``signoff run signoff/vru.toml --only
timing,clocks`` (all eight groups passed)::

     ok   slew/func/SS: 0 of 26876 clock pins over 60 ps; worst clkbuf_5_10__f_clk_core/A 54.24 ps
     ok   slew/func/TT: 0 of 26876 clock pins over 60 ps; worst clkbuf_5_10__f_clk_core/A 48.71 ps
     ok   slew/func/FF: 0 of 26876 clock pins over 60 ps; worst clkbuf_5_10__f_clk_core/A 47.54 ps
     ok   slew/shift/SS: 0 of 26876 clock pins over 60 ps; worst clkbuf_5_10__f_clk_core/A 54.24 ps
     ok   slew/shift/TT: 0 of 26876 clock pins over 60 ps; worst clkbuf_5_10__f_clk_core/A 48.71 ps
     ok   slew/shift/FF: 0 of 26876 clock pins over 60 ps; worst clkbuf_5_10__f_clk_core/A 47.54 ps

==========================================  ====================  ====================
figure                                      L (release 2.5)       I (release 2.4)
==========================================  ====================  ====================
worst clock-path slew, SS, TT, FF           54.24, 48.71, 47.54   68.07, 63.72, 62.12
clock pins over 60 ps, SS                   0                     41
E1 loop from registers, SS                  +69.8 ps              +68.6 ps
E1 loop from the queue SRAMs, SS            +59.5 ps              +61.3 ps
clk_core, clk_lnk, clk_cfg insertion, SS    370.0, 231.1, 447.3   356.1, 257.4, 397.6
clk_lnk and clk_cfg skew, SS                5.9 and 19.2 ps       8.6 and 14.4 ps
SRAM groups at their macro pins, SS         -94.3 to -84.1 ps     -92.7 to -85.9 ps
divider flop, SS                            -87.4 ps              -89.1 ps
registers within 15 um of a cluster         99% within 12.61 um   99% within 12.95 um
farthest register from a cluster            14.74 um              15.56 um
tracker and arbiter registers, 99% within   7.91 um               7.68 um
hold buffers, share of cell area            3.69%                 3.42%
SLVT share of instances                     8.31%                 10.44%
utilization                                 62.02%                61.49%
==========================================  ====================  ====================

clk_core and clk_cfg insertion now sit 10.0 and 2.7 ps under their limits. The divider's clock pin
arrives about 31 ps later than on I (285.2 against 253.8 ps on the fast path at SS, with the flow's
extraction), because the clk_core registers' mean is later, and the clk_cfg tree has three buffer levels
where I had two. The tree step put the mean at 349.7 ps after three delay stages, for 339.0 ps needed;
the step between two and three stages was not traced further.

Sign-off's slack on L, from the whole run with ``--record``::

   func  SS setup  +38.7 ps  u_atomic.alloc_line_q[0] -> u_req_path.s1_line[5]
   func  SS hold   +14.2 ps  gen_spare_loop[80].u_spare.gen_cells.u_flop0 -> u_cfg.event_q[15]/SI
   func  FF hold    +5.5 ps  gen_spare_loop[31].u_spare.gen_cells.u_flop0 -> gen_queue[12].u_queue.place_last[0]/SI
   shift SS setup  +8,577.9 ps

The whole sign-off run with ``--record`` on L took 3,304 s in the working tree, alone but for the own
checks' bad inputs for part of it, and ended::

   PASS  electrical   13 of 13 items passed, 482 s
   PASS  slack        36 of 36 items passed, 487 s
   PASS  power        4 of 4 items passed, 2191 s
   PASS  ir           2 of 2 items passed, 2510 s
   PASS  gatesim      24 of 24 items passed, 2633 s
   PASS  clocks       22 of 22 items passed, 2732 s
   PASS  mutants      2 of 2 items passed, 2820 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Power is 95.38 mW (I: 93.40), the static drop 0.37% on VDD and 0.38% on VSS, the cell area 15,161.3 um2
and the wire length 630,044 um (I: 14,974.7 and 626,448). Synthesis gave 75,934 cells (I: 75,573). The
mutant draw left two survivors, read lane 0 of vault 14's queue stuck at 1 and a counter's byte-3 step;
I's draw also left a gate check's test enable inverted. ``make check-bad-inputs`` caught every damaged
input on L, the clock-path slew check's among them (4 of 26876 clock pins over 60 ps, worst 121.72 ps).

Not traced: why the register tree's mean and the clk_cfg tree came out later than on I, which leaves
clk_cfg's latest register 2.7 ps inside its limit.
