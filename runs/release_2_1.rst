Release 2.1 layout
==================

Release 2.1 is laid out again from its RTL: the 144 register banks gated, 135 spare clusters and the
revision tie cells added, synthesis at ``TRACKER_DEPTH`` 6, and an outline derived again at 62%
utilization. The macro placement, the pins (same edges and order), the power grid and the skew
chains are derived by the flow's scripts on the new outline. The packet buffer pairs and the vault
queue pairs keep their order and orientation, and the channels between them shrink in proportion to
the core's width. No macro changed its neighbours. Figures are the flow's own analysis at SS for
setup and FF for hold, from the make targets named, unless they are marked as sign-off's.

Layouts
-------

Six layouts were built on the way. Each ran the whole flow to the final DEF.

=====  ===================================================  ==============  ============  ======  =====================
name   RTL and flow                                         die (um)        routed cells  util.   E1 final (ps)
=====  ===================================================  ==============  ============  ======  =====================
A      banks gated, no spares                               274.86x137.43   14,635        58.6%   +25.3 / +15.8
B      as A                                                 268.38x134.19   14,660        61.6%   +28.2 / +11.9
C      135 spare clusters                                   268.38x134.19   15,164        63.1%   +63.7 / +63.7
D      as A, with the E1 loop margin                        274.86x137.43   14,654        58.6%   +64.5 / +51.2
E      spares and the E1 loop margin                        270.54x135.27   15,123        61.9%   +80.3 / +75.0
F      as E, SRAM input nets kept from hold buffers         270.54x135.27   15,047        61.7%   +67.7 / +66.8
=====  ===================================================  ==============  ============  ======  =====================

Routed cells are the standard cells of the final DEF without fill, decap and tap cells, in um2, and
utilization counts them with the SRAMs' 6,461 um2 over the core. The E1 columns are the worst path
into the tracker's registers from any register and from the queue SRAMs (``make -f tools/flow.mk e1
STAGE=6_final``).

- A gave the register banks' gates back their place. It met timing, but its utilization fell to
  58.6%, as on release 2.0's first layout.
- B, the same RTL on a die of 497 rows, routed clean at 61.6% before any spare cell.
- C added the 135 spare clusters that the placement script asks for on that die (283.5 um2 with
  their scan flops). Its utilization of 63.1% lies above the band of 61 to 63%, so the outline was
  derived again with the spares and the routed area of C, which gave 501 rows.
- D tried the E1 loop margin (below) on release 2.0's outline, to judge it against A on the same
  floorplan.
- E had everything on the 501-row die and met timing with clean routing, but the own hold-buffer
  check failed: 29 SRAM inputs sat behind hold buffers, which the hold budget rules out.
- F is released.

SRAM inputs behind hold buffers
-------------------------------

On E the hold buffers came from the first timing repair after the clock tree, which runs with both
corners loaded. The same paths meet hold at FF without them when one corner is loaded, as sign-off
times it. One of them, from the enqueue staging of vault 10 into its queue SRAM, read::

   gen_queue[10].u_queue.stage_bits[11]$_DFF_P_/CLK   185.4   (behind the staging gate)
   hold12267/Y (BUFx2_ASAP7_75t_R)                    270.4
   gen_queue[10].u_queue.u_sram.u_macro/wclk          167.0   (behind the write gate)
   slack (MET)                                         52.1   of which the buffer gives about 21

The staging register is now behind its bank gate and arrives about 20 ps before the leaves at FF,
which brought these paths near the repair's 5 ps margin. The clock tree stage now keeps the nets into
the SRAMs' input pins from buffering before that repair (``flow/cts_post.tcl``). F has no hold
buffer on an SRAM pin, hold buffers take 4.05% of the cell area, and the SRAM inputs' worst hold is
+17.3 ps at FF.

The E1 loop
-----------

Release 2.0's E1 margin was not lost to placement. The tracker groups sit 14.2 um from their
queue heads on average in release 2.0 and 14.3 um in release 1.2, and each group 61.8 and 62.4 um
from its queue SRAM. The synthesis script is the same in both releases. Synthesis builds every path
just fast enough by its own estimate, so each change of the RTL redraws the loop's cells, and every
repair after placement sizes down the cells of paths that meet. In release 2.0 the tree's repair made
35,327 Vt swaps and took the SLVT share from 8.5% to 6.4% of instances. Of the 200 worst E1 endpoints
on the final layout 81% ended on SLVT cells in release 1.2 and 44 to 49% in release 2.0. Nothing asked
for margin on the loop, so release 1.2's +39.7 ps was not designed.

The flow constraints now time the loop's registers (the tracker, the arbiter without its credit port
registers, and the queue head state that the grant loads, 4,384 clock pins) with 40 ps more setup
uncertainty than sign-off, in synthesis and in every repair (``constraints/vru_flow.sdc``). That is
the room for one SLVT spare stage and its detour. On release 2.0's outline (A against D) it cost
0.13% of cell area. Sign-off and the hand-off views keep the specification's uncertainty.

=====================================  ==============  ==============  ==============
E1 at SS, registers / queue SRAMs      release 1.2     release 2.0     release 2.1
=====================================  ==============  ==============  ==============
placed, ideal clocks                   +21.1 / +26.2   -6.3 / -50.4    -19.3 / +15.1
after the clock tree                   +33.0 / +24.4   +7.2 / +19.4    +62.9 / +60.5
global route                           +27.3 / +41.5   +14.1 / +19.8   +63.6 / +63.4
final, extracted                       +46.4 / +39.7   +22.7 / +12.5   +67.7 / +66.8
=====================================  ==============  ==============  ==============

All columns come from ``make -f tools/flow.mk e1`` on the saved stages: release 1.2 rebuilt from
commit ``1569104``, release 2.0 from its release run's layout. The placed reading uses ideal clocks
and the sign-off constraints, before the tree's repair, and the worst placed path from registers
(``gen_queue[8].u_queue.in_flight`` into a tracker match bit) reads worse than release 2.0's. From
the tree on, both E1 readings stay above +60 ps. Layout C, without the margin, happened to read
+63.7 ps, which shows how far the synthesis draw alone moves the loop.

Register-bank gates before routing
----------------------------------

``make -f tools/flow.mk gates`` lists the 152 gates (the 144 bank gates and the link FIFO's 8) with
their flops and enable slack:

============  ========================  ========================
stage         worst enable setup, SS    worst enable hold, FF
============  ========================  ========================
placed        +253.0 ps                 +54.7 ps
clock tree    +78.4 ps                  +105.6 ps
global route  +91.0 ps                  +103.6 ps
============  ========================  ========================

The SRAM gates on the final layout drive their macro clock pins with 44.6 to 46.5 ps of transition
at SS (23.3 to 25.1 ps at FF), and their enables meet setup by at least +73.9 ps at SS and hold by
at least +120.6 ps at FF (``make -f tools/flow.mk clocks STAGE=6_final``).

Spare clusters
--------------

The placement script places the clusters after the first rough placement, from which the chains
are stitched, and before the main global placement (``flow/spares.tcl``). On the 501-row die it
finds 37 regions of 20 um, 94 of 10 um among the tracker and arbiter registers, 3 for clk_lnk and
1 for clk_cfg. ``make check-spares`` on the final layout:

============================================  =========  ========  ========
registers to their nearest cluster            median     99%       max
============================================  =========  ========  ========
every register                                5.7 um     14.4 um   23.3 um
tracker and arbiter registers                 4.1 um     7.0 um    13.8 um
clk_lnk registers to a clk_lnk cluster        7.3 um     20.6 um   26.3 um
clk_cfg registers to the clk_cfg cluster      28.8 um    81.7 um   89.9 um
============================================  =========  ========  ========

The targets of about 15 um for every register
and about 7 um for the tracker and arbiter hold for 99% of them, not for all. The farthest registers
are AXI port registers at the south pins between the vault queue macros, whose channels hold no
cluster, a register of tracker vault 12's group and the arbiter's credit port registers, all moved
several um by the main placement after the clusters were fixed. The single clk_cfg cluster is far
from most of the configuration block's registers, which spread along the south edge. The picture
shows the clusters by kind (``runs/spares_2_1.jpg``: RVT clk_core green, SLVT yellow, clk_lnk cyan,
clk_cfg magenta, revision cells red).

Every spare flop is a scan flop in a chain of its own clock (270 flops, the clk_lnk ones in chain
15), with D on its cluster's tie, and each spare gate has its enable tied high and its test enable
tied low. After the tree the spare flops arrive up to +23.1 ps after the registers of their leaf at
SS and +10.3 ps at FF (``make -f tools/flow.mk clocks``), and they set the latest arrival of
clk_core: the clock-tree check reads 378.8 ps of insertion at SS against 380 ps, where release 2.0
read 351.3 ps.

The released layout
-------------------

==========================================  ===============  ===============
figure                                      release 2.0      release 2.1
==========================================  ===============  ===============
die                                         274.86x137.43    270.54x135.27
routed cells (um2), utilization             15,542, 61.10%   15,047, 61.69%
setup, clk_core at SS (flow)                +9.6 ps          +45.7 ps
hold at FF (flow)                           +7.9 ps          +8.0 ps
hold buffers, share of cell area            2.25%            4.05%
SLVT share of instances                     6.88%            9.67%
insertion clk_core, clk_lnk, clk_cfg (SS)   351.3, 272.3,    378.8, 264.7,
                                            415.2 ps         436.1 ps
router violations before the repair         27               0
==========================================  ===============  ===============

The layout is in ``runs/release_2_1.jpg``. The flow rebuilds it byte for byte from the commit:
the final DEF's md5 is ``212ef54b8c218d74c6b8413a7d25620e`` at 4 and at 8 threads, and its base
layers are recorded in ``runs/base_layers_2_1.digest``.

Not checked here: the placed E1 path from ``in_flight`` was not traced further, since it meets with
more than +60 ps from the tree on. The spare flops' late arrival was not pulled in, although it takes
the clk_core insertion within 1.2 ps of its limit.
