# Palmarosa-VRU

Palmarosa-VRU is the vault request unpacker of one link in the logic base die of a stacked DRAM cube.
It takes CRC-checked packets from the link layer as 128-bit flits, brings them from the link's
forwarded clock into the core clock through a dual-clock FIFO, splits every packet into header,
payload and tail, stores the payload in an SRAM packet buffer and the descriptor in one of 16 vault
queues, holds back any request that overlaps a write or atomic still in flight in its vault, and
sends one 32-byte request per core cycle to the vault switch against per-vault credits. Atomics are
read, modified in the block and written back. Freed buffer space returns to the link as tokens, and
an AXI4-Lite port carries the address map and error counters. The block is one flat level, module
`vru`, on ASAP7 at 1.41 GHz (SS, 0.63 V, 100 C), with 26 two-port SRAMs, each port clock-gated, and `TRACKER_DEPTH` 6.
It carries 135 clusters of spare cells and a revision field of tie cells for metal-only fixes. Release
2.5 is new base layers with release 2.4's function (release 2.2's address map lock and revision 3, with
the AXI4-Lite port's reset around `rst_core_n` and the link FIFO's read pointer bound mended), its spare
clusters within 20 um of every register, and every pin of a clock path within the constraints' 60 ps.

<img src="runs/release_2_5.jpg" width="480" alt="routed layout of release 2.5">

The design is described in `doc/specification.rst` (the block), `doc/interface.rst` (ports, pin order
and outcomes where requests meet), `doc/integration.rst` (clocks, resets, power and the hand-off
views) and `doc/design_review.rst` (the review of the plan and what covers each finding). Run records
are in `runs/`, the tools and the steps that each one runs in `tools/README.rst`.

## Releases

Releases are named by commit; the repository carries no tags.

Release 2.5 is commit `7d2d0a9`. It is new base layers with release 2.4's function, constraints, outline,
pins and floorplan, and ID still reads 0x56525503. Release 2.4 missed the constraints' 60 ps limit on
clock paths (below). The SRAM gates are now ICGx8DC_ASAP7_75t_SL (42 ps of rise into the macro pin at
SS, against 67 ps for ICGx5) and the register-bank gates ICGx2_ASAP7_75t_R, the clock tree step sizes
every clock buffer to 48 ps on its placement estimate and splits a long single-load clock net with a
buffer halfway, and the routed ECO starts with a session that sizes clock buffers until every clock net
reads at most 54 ps on the flow's extraction (`runs/release_2_5.rst`). One `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of the release commit, with the locked files beside it,
rebuilt the layout byte for byte (DEF and GDS), printed SIGNOFF PASS with all six goals (30 checks,
record 20 of 20), and every own check and the digest's comparison passed, `make check-clock-slew` among
them (worst 54.24 ps at SS), in 3,957 s (`runs/signoff_release_2_5.rst`). `make handoff` passed in the
working tree on the same layout.

Release 2.4 is commit `0926443`. It is new base layers with release 2.3's RTL and constraints, in
release 2.1's outline, pins and floorplan, and ID still reads 0x56525503. Release 2.3's layout had placed
one 20 um region's cluster 14 um off its centre, above the SRAMs of vault queues 12 and 13, so the
channels between the south SRAM pairs held no cluster and 1% of registers lay farther than 24.0 um from
any (the farthest 33.3 um, an AXI4-Lite address register). The flow now draws those regions again
around places where a cluster fits and puts each cluster where it lies nearest its region's farthest
row; 99% of registers have a cluster within 12.95 um and the farthest lies 15.56 um away, and `make
check-spares` fails beyond 15 and 20 um. The clk_core tree takes a delay stage below its trunk only while
its latest register stays clear of the 380 ps limit (`runs/release_2_4.rst`). One `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of the release commit, with the locked files beside it,
rebuilt the layout byte for byte (DEF and GDS), printed SIGNOFF PASS with all six goals (30 checks, record
20 of 20), and every own check and the digest's comparison passed, in 3,106 s
(`runs/signoff_release_2_4.rst`). `make handoff` passed in the working tree on the same layout. Release
2.4 misses the constraints' 60 ps limit on clock paths on 41 pins at SS and one at TT and FF, which
the sign-off command's electrical check does not apply; `make check-clock-slew`, added after the
release, fails on it (`runs/clock_slew_2_4.rst`), so release 2.4 is not signed off. Release 2.5
replaces its base layers.

Release 2.3 is commit `8bba93b`. It is new base layers with release 2.2's function, in release 2.1's outline,
pins and floorplan. ECO 3's map lock is folded into the RTL as a plain register of the configuration
block, so every spare cluster is unused again, and ID still reads 0x56525503. Two faults of release 2.2
are mended. The AXI4-Lite port took the reset of `rst_core_n` one clk_cfg cycle after the clk_core logic
behind it when that logic took its reset at a clk_cfg edge, so a write presented then was accepted and
lost; the handshake now reads the clk_core copy of the reset in the core cycle that ends on a clk_cfg
edge and that cycle's value in the next, and the locked testbench's new reset cases pass. The read
pointer's Gray crossing into clk_lnk was bounded by the clk_lnk period; both directions are now bounded
by the shorter period, which `make check-crossing-bounds` holds. The flow keeps the packet buffer pin
edges free in global routing, puts the divider's data loads behind a buffer, times the E1 loop's
registers with 40 ps more setup uncertainty than sign-off as from release 2.1, and starts no scan chain
on a clk_cfg flop (`runs/release_2_3.rst`). ECO 3's patches, edit list, sign-off configuration and
scripts stay in the tree; they run at release 2.2's commit. One `make signoff SIGNOFF_ARGS=--release`
from a clean checkout of the release commit, with the locked files beside it, rebuilt the layout byte
for byte (DEF and GDS), printed SIGNOFF PASS with all six goals (30 checks, record 20 of 20), and every
own check and the digest's comparison passed, in 3,295 s (`runs/signoff_release_2_3.rst`). `make
handoff` passed in the working tree on the same layout.

Release 2.2 is commit `e55fb42`. It is ECO 3, a change in the wires and vias of release 2.1's
layout alone. `VAULT_MAP` bit 31 is MAP_LOCK: an accepted write with byte 3 strobed and bit 31 set sets
it together with VAULT_SHIFT, and while it is set every `VAULT_MAP` write completes with SLVERR and
changes nothing. Only `rst_core_n` clears it (`rst_cfg_n` alone keeps it, as it keeps the map), and
reads return it. The range check covers bits 30:0, and ID reads 0x56525503. A host that loses the
response of a locking write to `rst_cfg_n` reads `VAULT_MAP` before it retries (`doc/interface.rst`).
At its commit the RTL, testbench and flow stayed release 2.1's, so that make rebuilt release 2.1's
layout byte for byte; the RTL, reference model and testbench changes are patches in `eco/eco3/`, which
make applied to a copy. There `make eco3-gds` holds the rebuilt start to `runs/base_layers_2_1.digest`, rewires
25 pins of 12 cells from the edit list `eco/eco3/metal.csv` (seven spare gates and one spare flop in
four clusters, and the revision tie pair of bit 0), routes the 22 touched nets alone in a scratch
session in which every other net is held as special wiring, and splices their wiring back
(`runs/eco3.rst`). No cell is added, removed, moved or resized, and the masks that change are M1 to M7
and V1 to V6. The lock is the first flip-flop of `gen_spare_core[7]`, beside the range check, on its
own clock gate, leaf and scan chain; the patched RTL names the same flop, and the equivalence checker
proves the ECO's final netlist equal to the patched RTL. One `make signoff SIGNOFF_ARGS=--release`
from a clean checkout of the release commit, with the locked files beside it, rebuilt release 2.1's
and ECO 3's layouts byte for byte (DEF and GDS), passed both digest comparisons, printed SIGNOFF PASS
for `vru` (30 checks) and for `vru_eco3` (30 checks, every frozen figure 0 but 21 nets rerouted), and
every own check passed on both layouts, in 5,690 s (`runs/signoff_release_2_2.rst`).

Release 2.1 is commit `10d367c`. It keeps release 1.2's function on new base layers. The register
banks that load rarely (each vault queue's four head prefetch places and its enqueue staging, and the
64 atomic contexts, 144 banks) are clock-gated on their registered load enables, beside the SRAM
gates of release 2.0. 135 spare clusters (two-input logic, AOI and OAI, XOR, inverters and buffers
of two strengths, two flops behind an always-enabled clock gate, each with its own tie cells) are
placed one per about 20 x 20 um of rows, and one per about 10 x 10 um in SLVT among the tracker and
the arbiter, each clocked and scan-stitched in the clock domain around it. The revision byte of ID
comes from a high and a low tie cell per bit, so a metal-only change can set it, and ID still reads
0x56525502. The outline is derived again at 62% utilization: 270.54 x 135.27 um (36,596 um2) against
274.86 x 137.43 um. The flow now asks for 40 ps of margin on the E1 loop, which release 2.0 had lost
to synthesis and repair (`runs/release_2_1.rst`), derives the scan inputs' hold margin from
sign-off's reference registers, writes a GDS that is byte for byte reproducible, and commits a digest
of the base layers (`runs/base_layers_2_1.digest`) that a metal-only change must match before any
edit. One `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of the release commit rebuilt the layout byte for byte (DEF and GDS), printed SIGNOFF PASS
with all six goals (29 checks), and every own check and the digest's comparison passed
(`runs/signoff_release_2_1.rst`). That clone had no locked files beside it, so its lock check read
not applicable; `signoff lock` on the working tree passed.

Release 2.0 is commit `17422a7`. It keeps release 1.2's function exactly and gates the clocks of the
26 SRAMs, whose clock pins drew two thirds of the block's power at the testbench's workload while each is
accessed in a few percent of cycles. Every SRAM wrapper holds a clock gate on `rclk` and one on
`wclk` (ICGx5_ASAP7_75t_SL, placed beside the macro's clock pins), each enabled by the macro's own
read or write enable, and open while `scan_mode` is 1. Assertions in the wrappers stop a simulation
when an access meets a closed gate or a gate opens without one. No register bank is gated: with the
outline kept, the gated banks' missing load-enable multiplexers took the routed utilization below
its 62% target (`runs/release_2_0.rst`). ECO 1 and ECO 2 are folded into `rtl/`, `model/` and `tb/`,
and the equivalence checker proved release 1.2's final netlist equal to the folded RTL before the
gating went in (`tools/equivalence.rst`). The layout is new: synthesis, floorplan with release 1.2's
outline, macro placement and pins, scan, placement, the clock tree with the gates, routing, the
router repair, fill and GDS. Ports, pins, pin order, clocks, modes, the skew schedule's offsets and
the registers are release 1.2's, and ID still reads 0x56525502, because the function is release
1.2's. One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of the release commit
rebuilt the layout byte for byte and printed SIGNOFF PASS with the power goal (30 checks), and every
own check passed (`runs/signoff_release_2_0.rst`).

Earlier releases are rebuilt from their own commits; the ECO stages that made releases 1.1, 1.2 and 2.2
left the build with their folds.

| release | commit | what it is | rebuild |
|---|---|---|---|
| 2.5 | `7d2d0a9` | release 2.4's function on new base layers, every clock-path pin within 60 ps (`runs/release_2_5.rst`, `runs/signoff_release_2_5.rst`) | `git checkout 7d2d0a9 && make signoff SIGNOFF_ARGS=--release`; `make handoff` for its views |
| 2.4 | `0926443` | release 2.3's function on new base layers, the spare clusters near every register (`runs/release_2_4.rst`, `runs/signoff_release_2_4.rst`) | `git checkout 0926443 && make signoff SIGNOFF_ARGS=--release`; `make handoff` for its views |
| 2.3 | `8bba93b` | release 2.2's function on new base layers, the AXI4-Lite reset and the read pointer's bound mended, the E1 loop's margin kept (`runs/release_2_3.rst`, `runs/signoff_release_2_3.rst`) | `git checkout 8bba93b && make signoff SIGNOFF_ARGS=--release`; `make handoff` for its views |
| 2.2 | `e55fb42` | ECO 3 in the metal layers of release 2.1: the map lock and revision 3 (`runs/eco3.rst`, `runs/signoff_release_2_2.rst`) | `git checkout e55fb42 && make signoff SIGNOFF_ARGS=--release` (release 2.1, its digest, ECO 3 and both sign-off runs); `make handoff` for its views, `make handoff HANDOFF_RELEASE=2.1` for release 2.1's; `make eco3-joins`, `make eco3-picture` and `make checks-eco3` there |
| 2.1 | `10d367c` | spare cells, revision tie cells and the register banks gated, on new base layers (`runs/release_2_1.rst`, `runs/signoff_release_2_1.rst`) | `git checkout 10d367c && make signoff SIGNOFF_ARGS=--release` |
| 2.0 | `17422a7` | release 1.2's function with the SRAM clocks gated (`runs/release_2_0.rst`, `runs/signoff_release_2_0.rst`) | `git checkout 17422a7 && make signoff SIGNOFF_ARGS=--release`; `make handoff` for its views |
| 1.2 | `1569104` | ECO 2 on release 1.1's layout: a queue-full drop frees exactly the chunks its write took (`runs/eco2.rst`, `runs/signoff_release_1_2.rst`) | `git checkout 1569104 && make signoff SIGNOFF_ARGS=--release` (all three layouts and their runs); `make handoff` for its views |
| 1.1 | `f257345` | ECO 1 on release 1.0's layout: `VAULT_MAP` byte writes, ID revision 2 (`runs/eco1.rst`, `runs/signoff_release_1_1.rst`) | `git checkout f257345 && make signoff SIGNOFF_ARGS=--release` (releases 1.0 and 1.1); `make handoff` for its views |
| 1.0 | `0dd3f53` | the first release (`runs/signoff_release.rst`) | `git checkout 0dd3f53 && make signoff SIGNOFF_ARGS=--release`; `make handoff` for its views |

## Targets and results

Figures are release 2.5's, from the whole sign-off run of `signoff/vru.toml` with `--record` on its
final layout (`runs/signoff.csv`, `runs/release_2_5.rst`), unless the source says *own*: those come from
the project's check scripts on the same layout (`make checks`). Release 2.4's figure follows in brackets
where it differs. SS is 0.63 V 100 C, FF 0.77 V 0 C. Figures through the SRAMs, the power among them,
rest on their typical-only views and are estimates.

| target (specification) | measured | source |
|---|---|---|
| power at the testbench's workload, at most 100 mW (and 150) | 95.4 mW (93.4 mW), of which 46.8 mW is the specified 1.8 mW per SRAM | sign-off |
| clk_core 709 ps (1.41 GHz) at SS, setup | +38.7 ps worst slack, func SS, from the atomic line allocation into the request path (+42.4 ps, in the request path's data alignment) | sign-off |
| E1 loop, aimed at +40 ps at SS for one spare stage | +69.8 ps from registers and +59.5 ps from the queue SRAMs (+68.6 and +61.3 ps) | own, `make check-e1-loop` |
| clk_cfg 1,418 ps, clk_lnk 800 ps, scan shift 10 ns | met in both modes; shift +8,578 ps at SS (+8,640 ps) | sign-off |
| hold at SS and FF | +14.2 ps SS, +5.5 ps FF, on scan paths out of spare flops (+19.5 and +6.6 ps) | sign-off |
| slew on clock paths at most 60 ps (the constraints' `set_max_transition -clock_path`), in both modes at SS, TT and FF | worst 54.24 ps at SS, 48.71 ps at TT and 47.54 ps at FF, in both modes (missed: 41 pins over at SS, worst 68.07 ps, and one at TT and FF) | own, `make check-clock-slew` |
| uncertainty 3% setup and 8 ps hold; 5% OCV, 10% on the SRAMs | set in `constraints/` and accepted | sign-off |
| port budgets 320, 285, 355 and 780 ps | met | sign-off |
| link FIFO crossing bounded by the shorter period in both directions | 709 ps each way in func, in the constraints and the hand-off's resolved constraints | own, `make check-crossing-bounds` |
| insertion at most 380 ps (clk_core, clk_lnk) and 450 ps (clk_cfg) | latest 370.0, 231.1 and 447.3 ps at SS (356.1, 257.4 and 397.6 ps) | own |
| skew at most 60 ps on clk_lnk and clk_cfg | 5.9 and 19.2 ps at SS (8.6 and 14.4 ps) | own |
| scheduled offsets within +/-100 ps, per SRAM and loop register | every SRAM group at -94.3 to -84.1 ps from the balanced tree at SS and -57.6 to -48.6 ps at FF, listed -85 ps, and the divider flop at -87.4 ps; no offset on the tracker loop | own |
| hold buffers under 7% of cell area, none on an SRAM input | 3.69%, none on an SRAM pin (3.42%) | own |
| SLVT at most 32% of instances | 8.31% (10.44%) | own |
| 2:1 outline at 62% utilization, die at most 37,800 um2 and at most the derived outline's | die 270.54 x 135.27 um (36,596 um2), 62.02% of the core (61.49%), release 2.1's outline | sign-off, own |
| spare cells about 1% of cell area, a cluster within about 15 um of any register and about 7 um of any tracker or arbiter register | 135 clusters, all unused, 1.9%; 99% of registers within 12.61 um and the farthest 14.74 um, held to 15 and 20 um by the check (12.95 and 15.56 um); 99% of tracker and arbiter registers within 7.91 um, the farthest 11.65 um (7.68 and 13.08 um) | own, `make check-spares` |
| wide interfaces north in the neighbours' order, clk_lnk by the flits, clk_core and AXI south | 622 north and 144 south pins on M5 in the generated order | own |
| M1 to M7 signal, M8 and M9 power | no signal wire above M7 | sign-off |
| static IR drop within 2% per rail, SRAMs at 1.8 mW | 0.37% on VDD and 0.38% on VSS (0.46% and 0.32%) | sign-off |
| DRC as a stock block, LVS | no marker beyond the stock blocks' rules, no router marker; LVS passes | sign-off |
| one request per core cycle (at least 1,000 per 1,000 cycles) | 1,000 in the workload run, 1,000 from one vault | sign-off |
| one flit per core cycle taken in (at least 1,000 per 1,000 cycles) | 1,000 with clk_lnk at the clk_core period | sign-off |
| about 82,000 cells, `TRACKER_DEPTH` 6 to 20 | 75,934 cells in synthesis at depth 6 (75,573) | sign-off |
| testbench coverage and mutants | coverage passed (3 of 3 items); 29 of 30 mutants (96.7%) and 19 of 20 control mutants (95.0%) caught, survivors listed below; the locked `+test=resets` cases pass on the RTL and on the netlists (gate-level 24 of 24) | sign-off |
| equivalence of the final netlist with the RTL | proved in the landing run (`make equiv-final`) and by sign-off's equiv (6 of 6) | own, sign-off |

## Status

Closed at release 2.5, with the review row of its section (`doc/design_review.rst`):

- M5, the clock-path slew: on release 2.4's layout, with sign-off's parasitics, 41 pins at SS read over
  the 60 ps that the constraints allow on a clock path (the 40 SRAM gate outputs at 60.02 to 62.41 ps
  and a 116 um clk_lnk wire at 68.07 ps), and that wire also at TT (63.72 ps) and FF (62.12 ps).
  Sign-off's electrical check does not apply that limit; `make check-clock-slew` does, and it fails on
  release 2.4's layout and passes on release 2.5's, worst 54.24 ps at SS (`runs/clock_slew_2_4.rst`,
  `runs/release_2_5.rst`).

Closed at release 2.4, with the review row of its section:

- M4, the spare clusters' reach: release 2.3's layout left the AXI4-Lite port registers and the staging
  of vault queues 11 to 14, between the south SRAM pairs, 24 to 33 um from any cluster. Every channel
  between those pairs now holds a cluster, 99% of registers lie within 12.95 um of one and none farther
  than 15.56 um, and `make check-spares` fails beyond 15 and 20 um; it fails on release 2.3's layout
  (24.03 and 33.25 um).
- With the clusters placed again, the clock tree's top branched at its root, and a fourth delay stage
  below the trunk put the gated atomic contexts at 380.3 ps at SS, over the 380 ps limit. The flow now
  adds a delay stage only while the latest register stays 20 ps under the limit on its estimate; every
  SRAM group still reaches its -85 ps offset (`runs/release_2_4.rst`).

Closed at release 2.3, with the review rows of its section: the AXI4-Lite handshake around `rst_core_n`
(M1, R7; the locked testbench's `+test=resets` fails on the RTL before the mend and passes after it), the
read pointer's bound into clk_lnk (M2, `make check-crossing-bounds`), the E1 loop's margin (M3, `make
check-e1-loop`), the packet buffer pin edges kept in global routing, the divider's data loads behind a
buffer, no scan chain starting on a clk_cfg flop, and ECO 3's function as plain RTL
(`runs/release_2_3.rst`).

Closed at release 2.2 (review rows L1 to L5, `runs/eco3.rst`, `runs/signoff_release_2_2.rst`,
`runs/mutants_2_2.rst`, `runs/handoff_2_1.rst`) and at release 2.1 (rows P1 to P4, `runs/release_2_1.rst`):
the map lock as a metal-only change, the hand-off's clock gate pins, the register-bank gates, the spare
cells and revision ties, the outline, the E1 loop margin, the scan inputs' hold margin, the base-layer
digest, the GDS's reproducibility and the SRAM inputs kept from hold buffers.

Closed at earlier releases, and unchanged: the SRAM clock gates (release 2.0, `runs/release_2_0.rst`),
the parser defect and ECO 2 (`runs/eco2.rst`), ECO 1 (`runs/eco1.rst`), the SRAM and divider clock
chains from the trunk of the register tree (`runs/clock_tree.rst`), the router-marker repair
(`runs/route_repair.rst`).

Open, and not judged by the sign-off command:

- The spare clusters take 1.9% of the cell area against the planned 1%, because the tracker and
  arbiter registers spread over about 9,300 um2 and take 94 SLVT clusters at 10 um. 1% of tracker and
  arbiter registers lie farther than 7.91 um from a cluster (the farthest 11.65 um), against about 7 um
  planned; to the SLVT tracker clusters alone the figure is 7.99 um. The single clk_cfg cluster lies up to
  76.7 um from the configuration block's clk_cfg registers, so a fix there that needs a clk_cfg flop
  takes a long detour (`make check-spares`).
- Hold at FF is +5.5 ps, on a scan path from a tracker spare flop into vault queue 12, with the 8 ps of
  hold uncertainty already counted. The chip's flat timing should check hold inside the block again.
- On release 2.3's first layouts sign-off read hold on scan inputs into clk_cfg flops about 12 ps worse
  than the flow's extraction. No chain starts there now, so no such path remains, but the difference
  itself was not traced.
- clk_cfg's latest register arrives at 447.3 ps at SS, 2.7 ps inside the 450 ps limit, and clk_core's at
  370.0 ps, 10.0 ps inside 380 ps (release 2.4: 397.6 and 356.1 ps). The register tree's mean, from which
  the divider flop hangs at its offset, came out later, and the clk_cfg tree has a third buffer level; the
  cause of either was not traced (`runs/release_2_5.rst`).
- Clock-path slew reads 54.24 ps at worst at SS, 5.8 ps inside the limit. The flow holds clock nets to 54
  ps on its own extraction, which read up to 3.7 ps under sign-off's on release 2.5's clock pins; a long
  wire with a single load read 14.5 ps under on release 2.4, and the flow splits such wires at the clock
  tree step.
- ID reads 0x56525503 in releases 2.2 to 2.5, so software cannot tell whether its block has the
  AXI4-Lite reset mend. The testbench fixes the value.
- The default mutant draw of release 2.5's whole run left two survivors: read lane 0 of vault 14's
  queue stuck at 1 (`rtl/vru_vault_queue.sv:404`, not classified) and a counter's byte-3 step (below).
  Release 2.4's draw also left the test enable of a packet buffer SRAM's read gate check inverted (a
  gating check of test mode, as in earlier draws). The testbench is locked, so no test was added.
- The counters' byte-3 flags and carries need 16.7 million events or more, which no short run
  reaches and the testbench may not load; they survive in the draws with seeds 2, 4 and 6, and no
  proof covers them. The gating survivors change only power or timing, and the unused spare cells
  drive nothing and cannot be drawn (`runs/mutants_2_1.rst`, `runs/mutants_2_2.rst`).
- The neighbours' port lists in `flow/neighbours/` were written for this project from the interface
  specification, since no released list exists. The pin order must be confirmed against the real
  link layer and vault switch, and the layout rebuilt if it changes.
- The SRAMs have typical-only views, so every figure through them (SRAM paths, the skew schedule's
  offsets, the SRAMs' power and drop, the gates' savings) is an estimate.
- The resolved hand-off constraints credit each output with its whole clock path, so a single output
  path can read slightly better there than in sign-off.
- An integrator who times the hand-off views with OpenSTA and the kit's Liberty must cut the same
  clock gate pins first (`doc/integration.rst`), or the spare flops read unclocked.

Known design limits, described in the specification: a vault's multi-request writes leave at most
one request every three core cycles (reads and all vaults together reach one per cycle); a packet
cut by `rst_lnk_n` returns its tokens only when the link's next flit arrives.

The project's own scripts cover what the sign-off command does not measure: insertion delay, skew
and the offset table (`scripts/clock_tree.tcl`), the hold-buffer share and the SRAM pins behind hold
buffers, the Vt mix, the floorplan and scan targets, a scan shift simulation through all 16 chains
with the SRAM clock edges counted, a four-state reset simulation, the spare and revision cells
(`scripts/spare_report.py`), the crossing bounds of both modes (`scripts/crossing_bounds.py`), the E1
loop's margin at SS (`scripts/e1_loop.tcl`), the slew on clock paths against the constraints' limit
(`scripts/clock_slew.tcl`, on sign-off's parasitics), the base-layer digest, the landing run's gate on the routed design, the
ECO scripts' cone search, the power tables (`scripts/power_table.py`) and the hand-off checks. Each
is seen to fail on a bad input (`make check-bad-inputs`, `make gate-bad-input`, `make
base-digest-bad-input`, `make eco-bad-input`, `make eco-digest-bad-input`, `make handoff-bad-input`;
the power tables' in `runs/power.rst`).

## Hand-off

`make handoff` builds these views of release 2.5 into `build/handoff`, with an index that names the
release and lists the files and their corners. The views of earlier releases are built by `make handoff`
at their own commits (table above). `doc/integration.rst` describes each view.

| view | file |
|---|---|
| GDS | `vru.gds` |
| LEF, pins on M5 and M9, obstructions on M1 to M8 | `vru.lef` |
| Liberty at SS and FF | `vru_ss.lib`, `vru_ff.lib` |
| netlist, scan chains stitched | `vru.v` |
| SPEF of both corners that sign-off timed | `vru_ss.spef`, `vru_ff.spef` |
| constraints of func and shift, resolved for each corner | `vru_func_ss.sdc`, `vru_func_ff.sdc`, `vru_shift_ss.sdc`, `vru_shift_ff.sdc` |
| skew schedule as measured, per SRAM and scheduled register | `skew_schedule.csv` (planned in `flow/skew_schedule.csv`) |
| pin order as placed | `pin_order.csv` (generated order in `flow/pin_order.txt`) |
| spare clusters and revision tie cells, with kind, clock, Vt, place and wiring | `spares.csv` |

The same target times the block from these views at both corners and in both modes, compares the
slack with the sign-off run's, fails on any register without a clock arrival, and checks that the
abstract obstructs the whole block on every layer from M1 to M8. OpenSTA passes no rising edge
through the kit's clock gate while ENA or SE is held at 1, so every timing session of the hand-off
first cuts SE of every clock gate and ENA of every spare gate, and a timing run of the views must do
the same (`doc/integration.rst`). The resolved constraints are also held to the crossing bounds. On
release 2.5's final layout `make handoff` passed in the working tree in 1,275 s, beside a release run on a
clean clone: every view's slack equals sign-off's within 0.1 ps in both modes at both corners (setup func
SS +38.7 ps, hold func FF +5.5 ps), the skew table holds 27 rows within 100 ps, and the resolved
constraints give 709 ps for both directions of the link FIFO's crossing. `make handoff-bad-input` caught
all seven damaged inputs.

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the landing checks, in lanes: the sign-off command's `lock,design,bench,mutants,coverage` on the RTL from the start; the flow at full size through detailed routing and its timing ECO; `--early` on the placed DEF and the floorplan and scan check beside routing; once the flow is done, the gate on its result, the crossing bounds and the E1 loop's margin, the own checks' bad inputs and the gate's, the base-layer digest's check and the ECO template's first step on a layout with one cell moved, the ECO scripts' cone search on its bad input, and the equivalence checker's proof of the final netlist against the RTL. The last line counts passes and failures |
| `make signoff` | every stage from a clean checkout to GDS, the proof of the final netlist, the whole sign-off run (`signoff/vru.toml`), the own checks and the base-layer digest's comparison; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars |
| `make check-crossing-bounds` | every maximum delay of both modes, as the timer resolves the constraints, against the shorter period of its crossing |
| `make check-clock-slew` | the slew on every clock-path pin of the final netlist in both modes at SS, TT and FF against the constraints' clock-path limit, on the parasitics of the whole sign-off run (`build/signoff/vru/parasitics`, set by `CHECK_SLEW_SPEF_DIR`) |
| `make check-e1-loop` | the E1 loop's worst paths from registers and from the queue SRAMs at SS on the routed layout, against the 40 ps aimed for one spare stage |
| `make handoff`, `make handoff-bad-input` | the hand-off views of release 2.5 and their checks, then the checks on damaged views |
| `make base-digest-check`, `make base-digest` | compare the final DEF's base layers with `runs/base_layers_2_5.digest`, or write the digest |
| `make equiv-release RELEASE_NETLIST=... RELEASE_STAGES=...` | the equivalence checker on a final netlist built elsewhere, such as an earlier release's, against the head RTL |
| `make cases` | the testbench's generated cases, written again by the reference model's generator |
| `make sim-verilator`, `make sim` | the testbench runs in Verilator and, in four states, in the simulator |
| `make model` | the two ordering-protocol models (outside CI; needs the Debian package rumur) |

The test command is `make ci`, run by `.ci/run`. On a clean clone of commit `5e046f5` (release 2.5's
layout and documents), with nothing else running on the 15 cores, `.ci/run` passed 14 of 14 in 779 s
(13.0 minutes), with the clock-path slew check's bad input among the own checks' bad inputs (caught). The
function checks (`lock,design,bench,mutants,coverage`, 776 s) set its length; the flow's chain beside
them, placement (71 s), the flow to its final database (145 s), the gate on the routed design (239 s),
the crossing bounds (15 s) and the E1 loop (88 s), rebuilt release 2.5's DEF byte for byte, and `--early`
on the placed DEF took 420 s. The other checks run beside them. Stages keep a stamp of their inputs' content and run again only when it
changes; `build/` may be a link to a cache folder. The ECO scripts for a change with new cells
(`flow/functional_eco.tcl`, `flow/eco_cones.py`) and for a metal-only change (`flow/metal_eco.tcl`,
`flow/splice_wires.py`, the templates in `tools/eco.mk`) stay for the next fix; no ECO is declared at
the head.

The project needs these installed tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenSTA, Verilator, Yosys, Python 3,
the Z3 solver (the ECO scripts' cone search), patch and rsync.
