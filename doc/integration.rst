===========================
Chip integration of the VRU
===========================

The base die carries four Palmarosa-VRU blocks, one per link. Each is a hard
macro of 270.54 x 135.27 um (274.86 x 137.43 um up to release 2.0) with its
wide interfaces on the north edge, facing
the link layer and the vault switch, and its clock, resets, AXI4-Lite and scan
on the south edge. The ports and their protocols are specified in the
interface specification. This note gives what the chip needs to place, clock,
reset, power and time the block, and what each hand-off view holds.

Figures marked *SS* are at 0.63 V and 100 C, *FF* at 0.77 V and 0 C, both from
release 1.0's run listed in the README unless a run record is named.

Clocks
======

===========  ========  ==================================  =====================  =====================
clock        period    source                              insertion at SS        insertion at FF
===========  ========  ==================================  =====================  =====================
clk_core     709 ps    base-die PLL, south centre          mean 342.9 ps,         mean 207.6 ps,
                                                           latest 352.9 ps        latest 215.7 ps
clk_lnk      800 ps    forwarded by the link layer with    latest 248.1 ps,       latest 154.4 ps
                       the flits, north-west corner        skew 6.1 ps
clk_cfg      1,418 ps  clk_core divided by two inside      latest 420.4 ps,       latest 254.8 ps
                       the block                           skew 9.0 ps
===========  ========  ==================================  =====================  =====================

The insertion figures come from the project's clock tree check on the
released layout, over every sink. The limits are 380 ps of insertion for
clk_core and clk_lnk, 450 ps for clk_cfg, and 60 ps of skew on clk_lnk and
clk_cfg. The port budgets count from the mean arrival at the port registers,
which sign-off measured at 333.7 ps (clk_core), 403.7 ps (clk_cfg) and
245.7 ps (clk_lnk) at SS, and the resolved constraints give the figure of
each corner. The chip balances its
clk_core tree to the block's clk_core pin with the block's insertion as read
from its Liberty or SPEF, and must not add its own skew budget on top of the
block's offsets below.

clk_cfg never leaves the block. The configuration master runs on clk_core and
uses ``cfg_phase``, which is high in the clk_core cycle that ends on a rising
edge of clk_cfg, to launch and sample the AXI4-Lite signals on those edges.
Its paths are timed at one clk_cfg period against the 780 ps budget of the
port. In scan shift every clock runs at 10 ns and the divider is bypassed.

The four blocks do not share clk_lnk, and the crossing from clk_lnk to
clk_core is inside the block's FIFO, so no chip-level path between the two
clocks is timed.

Skew schedule
-------------

The 26 SRAMs and the clock divider flop are clocked early on purpose. They
are taken off the balanced clk_core tree before it is built and hung back on
buffer chains from the trunk of the tree, one chain for each group of the skew
schedule (``flow/skew_schedule.csv``): the packet buffer in four pairs, the
vault queues in eight pairs, the line store, and the divider. Each group is
listed 85 ps early at SS. The SRAM reads gain that time, and the SRAM inputs
still meet their 50 ps hold at FF without hold buffers. The divider is early
so that the clock mux and the clk_cfg tree that follow it stay within 450 ps.

``make handoff`` measures the schedule on the released layout and writes one
row for each SRAM and each scheduled register, with its planned offset, its
clock arrival and its offset from the balanced tree's mean at SS and at FF.
That mean takes in the spare flops, as the clock-tree check does. Every
offset is within 100 ps of that mean. No register of the tracker loop has an
offset, because the loop starts and ends in the same registers, and
the table gives the loop's worst slack at SS instead. No port register has an
offset, so the port budgets hold as written.

The offsets are inside the block. The chip sees them only as the clock
arrivals that the block's Liberty, SPEF and resolved constraints carry, and
must time the block with those views rather than with an ideal clock.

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
start only from the reset of both. clk_lnk must run continuously, also while
any reset is asserted, because the flit port registers and the FIFO write side
take rst_core_n on clk_lnk. They may be released in any order, or in
the same cycle. The block then waits 64 core cycles before it advertises its
512 tokens to the link, and the switch advertises its credits. After the
release of rst_core_n alone, the same holds. A reset of one domain alone
leaves the others running, as the specification describes.

While both resets are asserted clk_cfg stops and ``cfg_phase`` is low, so the
configuration master must not expect clk_cfg edges then. The edges at which
clk_cfg restarts and ``axi_arready`` is first offered after each release order
are given in the specification's release timing.

Pin order
=========

The north edge carries 622 pins on M5, from west to east: ``clk_lnk``,
``rst_lnk_n`` and the flit pins, ``tok_count``, the request pins in the vault
switch's order, the credit pins and the atomic line-return pins. The south
edge carries 144 pins, clk_core at the centre, then the resets, AXI4-Lite,
``cfg_phase`` and scan.

The order is generated by ``flow/pin_order.py`` from port lists of the link
layer and of the switch's port for this link (``flow/neighbours/``). No
released port list of either neighbour was available, so these lists were
written for this project from the interface specification. They must be
confirmed against the real link layer and vault switch. If a list changes,
it is edited, the pin order is generated again and the block's layout is
rebuilt. ``make handoff`` reads the side, layer and position of every pin from
the released DEF and compares them with the generated order.

Power
=====

The block is fed at its M9 straps, which run north to south every 10.8 um for
each net and are its supply pins in the LEF. Inside the block the grid runs
down through M8, M7, M6 and M5 to the cell rails and the SRAMs' M4 pins.

The specification allows 2% static drop per rail for the whole supply path.
The block's own drop, from its M9 pins to the cells with ideal supplies at
every M9 pin, is 0.43% (3.0 mV) on the worse rail in release 2.0 (1.48%,
10.4 mV, in releases 1.0 to 1.2), so the chip's grid and bumps may take at
most the remaining 1.57% (11.0 mV) up to the block's M9 pins, because the
drops of the two levels add. The analysis takes each SRAM
at the power of its Liberty view (about 7.7 mW at 1.41 GHz) plus the 1.8 mW
of the specification, about 9.5 mW in all, so the block's share is sized for
more than the specified load.

The power at the testbench's workload is 109.6 mW at the typical corner in
release 2.0 (section "Release 2.0: power and clock gating" below) and 303.5 mW
in releases 1.0 to 1.2, of which 247.5 mW is in the SRAMs, 16.3 mW in the
clock tree and 3.5 mW leakage. The activity comes from the workload run, one
request per core cycle.

Hand-off views
==============

``make handoff`` builds every view of release 2.5 from a clean checkout into
``build/handoff``, from the final routed layout and from the parasitics that
the sign-off command extracted for its timing check of that layout. The views
of earlier releases are built by ``make handoff`` at their own commits, which
the README lists (``HANDOFF_RELEASE=2.1`` at release 2.2's commit for release
2.1). The index (``README.rst`` in each
folder) names the release, its layout and its configuration, and lists each
file with its corner.

=====================  =======================================================================
view                   content
=====================  =======================================================================
GDS                    layout; the SRAMs are abstracts, since no GDS exists for them
LEF                    abstract with the signal pins on M5, the supply pins on M9 and
                       obstructions over the whole block on M1 to M8
Liberty, SS and FF     timing views of the functional mode on the extracted layout, each
                       corner written in a session of its own, without the ports' drivers
netlist                final Verilog netlist, scan chains stitched
SPEF, SS and FF        the parasitics that sign-off timed; the kit has one set of extraction
                       rules, so the two files are equal
SDC, func and shift    one file for each mode and corner, resolved on the layout, with every
                       port delay a number counted from the block's mean clock arrival at that
                       corner (given in a comment), and nothing read from outside the file
skew schedule          the measured table of the skew schedule section
pin order              every pin's side, layer and position, against the generated order
spares                 every spare cluster's kind, clock, Vt and place, the cells of it that
                       the release's metal-only change rewires, and every revision tie cell's
                       bit, place and wiring (release 2.1 on)
=====================  =======================================================================

M8 is obstructed because the block's own straps fill it, and the chip routes
no signal above M7. The block's M9 holds only its supply straps, which are the
supply pins.

The resolved output delays credit each output with the whole clock path of
its corner, where sign-off credits only the part that the launching register
shares with the reference registers. A single output path can therefore read
slightly better in the resolved file than in sign-off. The worst slack of
each mode and corner is the same.

OpenSTA passes no rising edge through the kit's clock gate while its enable
(ENA) or its test enable (SE) is held at 1. Each spare cluster's gate has ENA
on a tie cell, and the shift mode holds SE of every gate, so a plain reading
of the views leaves the 270 spare flops unclocked in both modes and every
gated register unclocked in shift. The sign-off command times them. A timing
run of the views must therefore first cut SE of every clock gate and ENA of
every ``gen_spare_*.u_icg`` from their nets, as every timing session of ``make
handoff`` does. The mean clock arrivals from which the port budgets count take
in those registers too, so the resolved port delays count from the registers
that sign-off chose. With the spare flops left out, the clk_core mean at SS
moved by 0.05 ps, and the register nearest it arrived 2.4 ps later at the
late edge than sign-off's (run record "Hand-off views of release 2.1").

``make handoff`` also times the block from these views as an integrator reads
them (netlist, SPEF and resolved constraints with the kit's Liberty, and the
block's own Liberty) at both corners and in both modes, and fails if the
worst setup or hold slack differs from the sign-off run's by more than 2 ps,
if any register has no clock arrival, or if the abstract leaves any part of
the block unobstructed on a layer from M1 to M8. The spare list fails when a
pin of the release's edit list is not wired as listed in the netlist.
``make handoff-bad-input`` shows these checks, the skew table and the pin
order check failing on damaged inputs: a netlist with one register's clock
pin unconnected, an edit list with one spare pin on another net, and a copy
of the built LEF without its M3 obstructions among them. It reads the views
of ``make handoff`` for the same release.

Release 1.1
===========

Release 1.1 is ECO 1 on release 1.0's routed layout, and changes only the
logic behind the configuration port. Nothing changes at the pins. The ports,
the pin order, the outline, the clocks, the modes and the skew schedule are
those of release 1.0, so the block's place in the chip, its clock and reset
wiring and its power connection stay as they are. The figures in the sections
above were measured on release 1.0's layout.

The netlist and the layout have changed, so every hand-off view must be taken
again (GDS, LEF, Liberty, netlist, SPEF and constraints), and the chip's
checks that read them run again. At release 1.1's commit ``make handoff``
builds release 1.1's views from the ECO layout.

Software may now write ``VAULT_MAP`` a byte at a time, with byte 0 strobed, as
the specification's register section describes. Release 1.0 refuses such a
write, so software that must run on both releases reads the revision from bits
7:0 of ID (1 in release 1.0, 2 in release 1.1) or writes ``VAULT_MAP`` with
all four strobes set.

Both releases share one known defect. When a vault's queue refuses the
descriptor of a 48, 80 or 112-byte write, the block frees a chunk that may
belong to a live packet and never frees the chunk that the write took. The
buffer can then lose chunks, and a later write can overwrite a queued payload.
The defect needs a queue-full drop, which a host never causes while it keeps
no more than 64 packets outstanding to each vault, as the specification's
section "Vault queues and drops" requires. Release 1.2 fixes it.

Release 1.2
===========

Release 1.2 is ECO 2 on release 1.1's routed layout. A queue-full drop now
frees exactly the chunks that its packet took, as the specification's section
"Vault queues and drops" lists for each packet size. Nothing else changes. The
ports, the pin order, the outline, the clocks, the modes, the skew schedule
and the registers are those of release 1.1, and ID still reads revision 2, so
software cannot tell release 1.2 from release 1.1 and needs no change.

As for release 1.1, the netlist and the layout have changed, so every
hand-off view must be taken again (GDS, LEF, Liberty, netlist, SPEF and
constraints) and the chip's checks that read them run again. The block's
place, its clock and reset wiring and its power connection stay as they are.
At release 1.2's commit ``make handoff`` builds release 1.2's views from ECO 2's
layout.

Release 2.0: power and clock gating
===================================

Release 2.0 has release 1.2's function, rebuilt from the RTL to save power. The
read and write clocks of the 26 SRAMs are gated at each macro, so that a port's
clock runs only in the cycles in which that port is accessed. The
specification's clock gating section describes the gates. Nothing changes at
the ports. The pins, the pin order, the outline, the clocks, the modes, the
resets and the registers are those of release 1.2, and ID still reads
0x56525502, so software cannot tell release 2.0 from release 1.2 and needs no
change.

The layout is new rather than an ECO, so every hand-off view must be taken
again (GDS, LEF, Liberty, netlist, SPEF, constraints, skew table and pin
order), and the chip's checks that read them run again. ``make handoff`` builds
release 2.0's views from its own layout, and the views of releases 1.0, 1.1 and
1.2 are built from their own commits. The clock figures of the sections above
are release 1.0's. Those of release 2.0, with the offsets of its skew schedule,
come from its routed layout and its views, and the chip must take them from
there.

The SRAMs' clock power now follows their accesses, so the block's power
depends on the workload more than before. At the testbench's workload release
2.0 draws 109.6 mW at the typical corner against 303.5 mW, with 54.5 mW in the
SRAMs (46.8 mW of it the specified 1.8 mW per SRAM), 15.5 mW in the clock tree,
36.3 mW in the registers, 3.3 mW in the logic and 3.5 mW leakage (the run
record of the power). A workload that accesses the SRAMs more often draws more,
up to release 1.2's figure when every port is accessed in every cycle. The
block's own static drop is 0.43% (3.0 mV) on the worse rail, against 1.48% in
release 1.2, with each SRAM taken at its view's power plus 1.8 mW. The 1.8 mW
per SRAM of the specification stays in the power check. While ``scan_mode`` is 1,
every SRAM gate is open, so in test the SRAMs draw their clock power as in
release 1.2.

Release 2.1: new base layers with spare cells
=============================================

Release 2.1 has release 1.2's function on new base layers. The register banks
that release 2.0 left on their multiplexers are clock-gated, 135 spare
clusters and a revision field of tie cells are added for metal-only fixes, and
the outline is derived again at 62% utilization: 270.54 x 135.27 um (36,596
um2) against 274.86 x 137.43 um. The ports, the pin edges and the pin order,
the clocks, the modes, the resets, the skew schedule's groups and offsets and
the registers are those of release 1.2, and ID still reads 0x56525502.

The block is smaller and its pins have moved along their edges, so the chip
takes every view again: the LEF with its new size, pin positions and
obstructions, the GDS, the Liberty of both corners, the netlist, the SPEF, the
resolved constraints, the skew table and the pin table. The block's place in
the floorplan, the chip's routes to its pins and its power connection to the
M9 straps are made again, and the chip's checks run again. ``make handoff``
builds release 2.1's views, and those of earlier releases come from their own
commits.

Spare cells and revision
------------------------

The hand-off's ``spares.csv`` lists every spare cluster with its kind, clock,
Vt and the lower left corner of its cells, and each of the 16 revision tie
cells with its bit and whether it is wired. For a metal-only release its
``used_cells`` column names the cells of each cluster that the release's edit
list rewires, and it is empty in releases 2.1, 2.3, 2.4 and 2.5. In summary:

=================  =====  ==================  ======================================
kind               count  clock, Vt           place
=================  =====  ==================  ======================================
gen_spare_core     37     clk_core, RVT       one per about 20 x 20 um of rows
gen_spare_loop     94     clk_core, SLVT      one per about 10 x 10 um among the
                                              tracker and the arbiter, across the
                                              middle of the block
gen_spare_lnk      3      clk_lnk, RVT        along the north edge by the flit ports
gen_spare_cfg      1      clk_cfg, RVT        near the south edge by the AXI4-Lite
                                              ports
u_cfg.u_revision   16     tie cells           beside the configuration block's read
                                              registers, at about (219, 62) um
=================  =====  ==================  ======================================

A later release that uses them changes only the metal layers, and the chip
then takes the GDS, the netlist, the SPEF, the Liberty and the constraints
again, while the LEF's size, pins and obstructions stay. The base layers of
release 2.1 are recorded in ``runs/base_layers_2_1.digest``. A metal-only
change first rebuilds this layout from the release commit and stops unless
every instance's name, master, place and orientation, fill included, matches
the digest.

GDS
---

The GDS is reproducible from the commit. KLayout's stream writer dates the
library and every structure with the time of writing, so release 2.0's GDS
from its release run and a working-tree build of the same layout differed in
md5 while their final DEFs were equal. A record-by-record comparison found the
two files equal in length and in every record but those dates, and KLayout's
layout comparison found no difference in cells, instances or shapes. The gds
stage now sets the dates to zero after the merge (``flow/gds_dates.py``), as
the writer does with its timestamps turned off. Two runs of the stage on one
final database in two build folders gave one md5, which is also the md5 of
release 2.0's GDS with its dates set to zero.

Release 2.2: the map lock in the metal layers
=============================================

Release 2.2 is ECO 3, made in the metal layers of release 2.1's layout. It
adds MAP_LOCK, bit 31 of ``VAULT_MAP``, and ID reads 0x56525503. Nothing
changes at the pins. The ports, the pin positions and order, the outline, the
clocks, the modes, the resets, the skew schedule and the other registers are
those of release 2.1, and every instance keeps its master, place and
orientation, fill and taps included.

Software that has written the map can lock it by setting bit 31 in its last
``VAULT_MAP`` write, with byte 3 strobed. The map then stays as it is until
rst_core_n, and every later ``VAULT_MAP`` write completes with SLVERR, also
after rst_cfg_n alone, which keeps the lock. A boot sequence that writes the
map more than once must therefore set bit 31 only in its last write. When
rst_cfg_n cuts the response of a locking write, software reads ``VAULT_MAP``
before it retries, as the interface specification describes. Release 2.1
refuses a write with byte 3 strobed and bit 31 set and leaves the map
unchanged, so software that must run on both releases reads the revision from
bits 7:0 of ID (2 in release 2.1, 3 in release 2.2) and sets bit 31 only on
revision 3.

Only the layers M1 to M7 and the vias V1 to V6 differ from release 2.1's, so
release 2.2 needs new masks for those layers alone. The base layers, and V7,
M8, V8 and M9, which carry the power grid, keep release 2.1's masks.

The change uses spare cells of four clusters: ``gen_spare_cfg[0]``,
``gen_spare_core[21]``, ``gen_spare_core[7]``, whose first flop is the lock
register, and ``gen_spare_core[15]``, together with the revision tie pair of
bit 0. The other 131 clusters are untouched. The run record "ECO 3: map lock
and revision 3" lists what each used cell does.

Release 2.3: new base layers with the AXI4-Lite reset mended
=============================================================

Release 2.3 has release 2.2's function on new base layers, laid out from an
RTL that holds the map lock as a plain register, and it mends two faults of
release 2.2. The AXI4-Lite port is not ready and starts no response from the
first clk_cfg edge at which the clk_core logic takes the reset of rst_core_n,
so a write that the master holds through the reset is accepted after it, where
release 2.2 could accept it at that edge and lose it. The resolved constraints
bound the link FIFO's read pointer into clk_lnk by the clk_core period instead
of the clk_lnk period. Nothing else changes at the ports. The outline, the pin
edges and order, the clocks, the modes, the skew schedule's groups and offsets
and the registers are those of release 2.2, and ID reads 0x56525503 as in
release 2.2, so software cannot tell the two apart and needs no change.

Every instance may have moved, so the chip takes every view again, as for
release 2.1, and its checks that read them run again. Every spare cluster is
unused again. Release 2.4 replaces these base layers.

Release 2.4: new base layers with the spare clusters near every register
==========================================================================

Release 2.4 has release 2.3's function, ports, pins, clocks, modes, skew
schedule and registers on new base layers. The spare clusters are placed so
that every register has one within 20 um, 99% of them within 15 um, where
release 2.3's layout left the registers between the south SRAM pairs,
configuration port registers among them, 24 to 33 um from any cluster. A
metal-only fix there needs a detour about half as long. The clk_core tree
differs as well. ID reads 0x56525503, as in releases 2.2 and 2.3.

Every instance may have moved, so the chip takes every view again, and its
checks that read them run again. Every spare cluster is unused. Release 2.4
misses the 60 ps that the constraints allow on a clock path, on 41 pins at SS
and one at TT and FF. Release 2.5 replaces these base layers.

Release 2.5: new base layers with every clock-path pin within 60 ps
===================================================================

Release 2.5 has release 2.4's function, ports, pins, clocks, modes, skew
schedule and registers on new base layers. The SRAM gates are
ICGx8DC_ASAP7_75t_SL and the register-bank gates ICGx2_ASAP7_75t_R, and the
clock buffers are sized so that every pin of a clock path reads at most 60 ps
in both modes at SS, TT and FF (54.24 ps at most, at SS). The latest clk_core
and clk_cfg registers arrive at 370.0 and 447.3 ps at SS, against 380 and
450 ps, 10.0 and 2.7 ps inside the specification's insertion limits. ID reads 0x56525503, as in releases 2.2 to 2.4.

Every instance may have moved, so the chip takes every view again, and its
checks that read them run again. Every spare cluster is unused, and the base
layers of release 2.5 are recorded in ``runs/base_layers_2_5.digest`` for the
next metal-only change.

Estimates
=========

The SRAMs have only typical timing and power views. Every figure that passes
through an SRAM is therefore an estimate: the SRAM read and write paths at SS
and FF (with a 10% derate instead of a corner view), the offsets of the skew
schedule, the SRAMs' share of the power and the static drop, and the timing
arcs of the block's Liberty that start or end at an SRAM. The SRAMs are black
boxes to LVS.
