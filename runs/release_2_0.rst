Release 2.0: the gated layout
=============================

Release 2.0 is laid out again from the folded RTL with a clock gate on every SRAM port. Synthesis
runs at ``TRACKER_DEPTH`` 6, and the outline (274.86 x 137.43 um), the macro placement, the pins and
the skew schedule's offsets are release 1.2's. The flow places each gate beside the macro clock pin
that it drives (``flow/cts_pre.tcl``), hangs the gates' clock inputs on the skew chains from the
trunk of the register tree, and sizes each chain so that the clock reaches the macro pins behind the
gates at the group's offset (``flow/cts_post.tcl``). Three layouts were built before the one
released. Figures are the flow's own analysis unless they are marked as sign-off's.

First layout, with register banks gated
---------------------------------------

The first RTL gated the SRAM ports and also 144 register banks: each vault queue's four head
prefetch places and its enqueue staging, and the 64 atomic contexts. Its routed layout met timing
in the flow, but three checks failed.

- The floorplan check read 58.94% utilization against the band of 61 to 63%. The gated banks no
  longer need their load-enable multiplexers, and synthesis gave 73,821 cells against 89,216 for
  the same RTL without gates. With the outline kept, the cells no longer fill the core to the 62%
  to which it was sized.
- Scan insertion had moved the test enable of every clock gate to ``scan_en``, the SRAM gates' too,
  whose RTL connects ``scan_mode``. Equivalence and the scan shift simulation cannot see this,
  since both hold the two ports equal.
- Sign-off's hold at FF failed by 14.1 ps on ``scan_in[13]`` into ``u_cfg.axi_rresp[1]``, the head
  of a chain on clk_cfg. Sign-off takes one reference register for all three corners, and its
  arrival at FF sat 14 ps before the mean from which the flow's one-corner repair counts.

The flow now repairs the scan inputs' hold against 25 ps less input delay than sign-off gives them
(``constraints/vru_flow.sdc``), scan insertion leaves the SRAM gates on ``scan_mode``
(``flow/scan_swap.tcl``), and the floorplan check requires ``scan_mode`` on a gate that drives a
macro. On the first layout that check then reported the 52 SRAM gates. The register-bank gates were
taken out again, because their estimated 13.6 mW (``runs/power.rst``) is not needed for the power
goal and the outline is fixed. A whole sign-off run on the layout with the SDC margin, before the
gates came out, passed every check but lvs, which compared a GDS left over from the previous layout,
and read 92.9 mW at the workload.

Router violations before the ECO rounds
---------------------------------------

Without the bank gates the router left 27 violations over the packet buffer's bank 1, and the
flow's extraction refused the layout (``RCX-0577``, 16 nets touching another net's metal), so the
hold and setup rounds never ran. The repair, run only after those rounds until then, now also runs
before them. Taking out the named nets' wires first made matters worse::

   [INFO FLW-0970] 27 router violations in .../5_route_drc.rpt
   [INFO FLW-0971] round 1: nets rerouted, 247 router violations left
   [INFO FLW-0971] round 2: nets rerouted, 4074 router violations left
   [INFO FLW-0971] round 3: nets rerouted, 25326 router violations left

The router's own message proposed routing on from the wires as they are, so the repair's first
round now does that, and later rounds take out wires::

   [INFO FLW-0971] round 1: routed on from the wires, 20 router violations left
   [INFO FLW-0971] round 2: nets rerouted, 0 router violations left

The released layout
-------------------

The released layout was built by ``make gds`` with 8 threads. A run with 6 threads gave the same
final DEF (md5 07b37a9b...).

.. list-table:: release 1.2's base layout (release 1.0's, rebuilt at commit 1569104) against release 2.0, func, SS unless marked
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - synthesized cells
     - 88,911
     - 89,039
   * - routed standard-cell area (fill, decap and taps aside)
     - 15,559 um2
     - 15,542 um2
   * - utilization of the core (own floorplan check)
     - 61.2%
     - 61.10%
   * - hold buffers (own check)
     - 3,825, 2.05% of cell area
     - 4,176, 2.25%, none on an SRAM pin
   * - clk_core mean arrival after the tree, and the arrival needed by the farthest group (FLW-0950)
     - 336.3 ps, 341.1 ps needed
     - 335.0 ps, 327.2 ps needed
   * - clk_core latest, clk_cfg latest (own clock-tree check)
     - 352.9 ps, 421.0 ps
     - 351.3 ps, 415.2 ps
   * - router violations before the ECO rounds
     - 0
     - 27, mended to 0
   * - routed slack before the ECO rounds, setup at SS and hold at FF (FLW-0960)
     - +3.6 ps, -2.7 ps
     - -47.7 ps, -21.3 ps
   * - nets changed by the ECO rounds, hold and setup (FLW-0961)
     - 76 and none
     - 137 and 25

The gate's delay does not raise the tree. A chain from the trunk reaches a group's gates instead of
its macro pins, and the gate's 50 ps takes the place of chain stages: the line store's chain has
five buffers over 178 um, as in release 1.2, and the needed arrival fell from 341.1 to 327.2 ps.

SRAM gates
----------

Read before routing (``make clocks STAGE=4_cts``) and on the final layout (``STAGE=6_final``), one
corner a session, with the sign-off constraints. Slew is the worse transition at the macro clock
pin; setup and hold are the gate's checks of its enable.

.. list-table:: the 52 SRAM gates
   :header-rows: 1

   * - layout, corner
     - pin slew (ps, limit 227)
     - worst enable setup (ps)
     - worst enable hold (ps)
   * - after the tree, SS
     - 44.8 to 46.2
     - +57.6 (``u_atomic.u_line_lo.u_write_gate``)
     - +241.0
   * - after the tree, FF
     - 23.5 to 24.6
     - +305.6
     - +126.5 (``u_pkt_buf.gen_bank[6].u_sram.u_read_gate``)
   * - final, SS
     - 44.6 to 46.4
     - +70.4 (``gen_queue[11].u_queue.u_sram.u_read_gate``)
     - +244.2
   * - final, FF
     - 23.3 to 25.0
     - +335.8
     - +127.4 (``u_pkt_buf.gen_bank[2].u_sram.u_read_gate``)

No enable failed, so no gate, enable source or offset was changed. The own clock-tree check
(``make checks``, with sign-off's parasitics) puts every SRAM's macro pins between -91.6 ps
(``queue_pair_14_15``) and -80.8 ps (``queue_pair_6_7``) from the balanced tree at SS, listed
-85 ps, and between -55.6 and -51.8 ps at FF, and the divider flop at -89.0 ps at SS.

E1 paths at placement
---------------------

No gate lies on an E1 path. The placed timing of the paths into the tracker still reads worse than
release 1.2's, from the same scripts on both placed databases (ideal clocks, placement
parasitics, SS)::

                                    release 1.2   release 2.0
   E1 from registers                    +21.1         -6.3
   E1 from the queue SRAMs              +26.2        -50.4

The SRAM path of release 2.0 has twelve cells against fourteen in release 1.2, but slower ones:
its first AO22 is an LVT x2 cell of 57.9 ps where release 1.2 had an SLVT x2 cell of 36.7 ps, and
an INVx1 of 59.2 ps follows it. The ideal clock at the macro does not include the gate's delay,
so the gate does not cause the loss. The difference comes from the sizing and Vt choice of the
synthesized and placed netlist, and was not traced further. After the tree and its repair the
tracker paths read +7.2 ps (release 1.2: +24.4 ps) and on the final layout +12.5 ps (release 1.2
base layout: +39.7 ps).

Hold at FF
----------

Sign-off's func hold at FF on the final layout (``timing/func/FF/hold.rpt`` of the whole run) is
set by two kinds of path. Scan-chain neighbours in clk_core, where one flop's output feeds the next
flop's scan input through little more than a wire (``gen_queue[3].u_queue.stage_bits[24]`` to
``stage_bits[25]``, +7.9 ps), and the scan inputs that feed the heads of the chains on clk_cfg
(``scan_in[9]`` to ``u_cfg.wdata_q[9]``, +9.6 ps), whose clock arrives after clk_core's. Both
are held by the flow's hold repair with its 5 ps margin. Release 1.2's +6.5 ps was not traced to a
path, and release 2.0's layout is new, so the two cannot be compared path by path.

Not checked
-----------

The flow's setup in its own mode (scan enables free) read -21.9 ps on the scan inputs of the first
layout; sign-off's modes hold the scan enables constant and met. Whether a register-bank gate's
enable would have met timing was read only on the first layout's gates of the SRAMs, not of the
banks.
