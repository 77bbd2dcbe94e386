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
It carries 135 clusters of spare cells and a revision field of tie cells for metal-only fixes, and
release 2.2 is the first such fix: a lock on the address map, made in the metal layers of release
2.1's layout.

<img src="runs/release_2_1.jpg" width="480" alt="routed layout of release 2.1">
<img src="runs/eco3_metal.jpg" width="480" alt="the nets that release 2.2 changes over release 2.1's layout">

The design is described in `doc/specification.rst` (the block), `doc/interface.rst` (ports, pin order
and outcomes where requests meet), `doc/integration.rst` (clocks, resets, power and the hand-off
views) and `doc/design_review.rst` (the review of the plan and what covers each finding). Run records
are in `runs/`, the tools and the steps that each one runs in `tools/README.rst`.

## Releases

Releases are named by commit; the repository carries no tags.

Release 2.2 is commit `e55fb42`. It is ECO 3, a change in the wires and vias of release 2.1's
layout alone. `VAULT_MAP` bit 31 is MAP_LOCK: an accepted write with byte 3 strobed and bit 31 set sets
it together with VAULT_SHIFT, and while it is set every `VAULT_MAP` write completes with SLVERR and
changes nothing. Only `rst_core_n` clears it (`rst_cfg_n` alone keeps it, as it keeps the map), and
reads return it. The range check covers bits 30:0, and ID reads 0x56525503. A host that loses the
response of a locking write to `rst_cfg_n` reads `VAULT_MAP` before it retries (`doc/interface.rst`).
The head's RTL, testbench and flow stay release 2.1's, so that make rebuilds release 2.1's layout byte
for byte; the RTL, reference model and testbench changes are patches in `eco/eco3/`, which make
applies to a copy. `make eco3-gds` holds the rebuilt start to `runs/base_layers_2_1.digest`, rewires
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

Earlier releases are rebuilt from their own commits; the ECO stages and configurations that made
releases 1.1 and 1.2 left the head with the fold.

| release | commit | what it is | rebuild |
|---|---|---|---|
| 2.2 | `e55fb42` | ECO 3 in the metal layers of release 2.1: the map lock and revision 3 (`runs/eco3.rst`, `runs/signoff_release_2_2.rst`) | `git checkout e55fb42 && make signoff SIGNOFF_ARGS=--release` (release 2.1, its digest, ECO 3 and both sign-off runs); `make handoff` for its views, `make handoff HANDOFF_RELEASE=2.1` for release 2.1's |
| 2.1 | `10d367c` | spare cells, revision tie cells and the register banks gated, on new base layers (`runs/release_2_1.rst`, `runs/signoff_release_2_1.rst`) | `git checkout 10d367c && make signoff SIGNOFF_ARGS=--release`; at the head, `make signoff` rebuilds it before ECO 3 |
| 2.0 | `17422a7` | release 1.2's function with the SRAM clocks gated (`runs/release_2_0.rst`, `runs/signoff_release_2_0.rst`) | `git checkout 17422a7 && make signoff SIGNOFF_ARGS=--release`; `make handoff` for its views |
| 1.2 | `1569104` | ECO 2 on release 1.1's layout: a queue-full drop frees exactly the chunks its write took (`runs/eco2.rst`, `runs/signoff_release_1_2.rst`) | `git checkout 1569104 && make signoff SIGNOFF_ARGS=--release` (all three layouts and their runs); `make handoff` for its views |
| 1.1 | `f257345` | ECO 1 on release 1.0's layout: `VAULT_MAP` byte writes, ID revision 2 (`runs/eco1.rst`, `runs/signoff_release_1_1.rst`) | `git checkout f257345 && make signoff SIGNOFF_ARGS=--release` (releases 1.0 and 1.1); `make handoff` for its views |
| 1.0 | `0dd3f53` | the first release (`runs/signoff_release.rst`) | `git checkout 0dd3f53 && make signoff SIGNOFF_ARGS=--release`; `make handoff` for its views |

## Targets and results

Figures are release 2.2's, from the whole sign-off run of `signoff/vru_eco3.toml` with `--record` on
ECO 3's layout (`runs/signoff.csv`), unless the source says *own*: those come from the project's check
scripts on the same layout (`make checks-eco3`, `runs/eco3.rst`). Release 2.1's figure, from its
whole run with `--record` and its release run, follows in brackets where it differs. SS is 0.63 V 100 C, FF 0.77 V 0 C.
Figures through the SRAMs, the power among them, rest on their typical-only views and are
estimates.

| target (specification) | measured | source |
|---|---|---|
| power at the testbench's workload, at most 100 mW (and 150) | 93.7 mW, as release 2.1 (release 2.0 109.6 mW), of which 46.8 mW is the specified 1.8 mW per SRAM; by class in `runs/power.rst` | sign-off |
| clk_core 709 ps (1.41 GHz) at SS, setup | +10.5 ps worst slack, func SS, from `cmd_strb[0]` through the range check and the set term into the map lock (+43.3 ps on `scan_in[0]`) | sign-off |
| E1 loop, aimed at +40 ps at SS for one spare stage | +67.7 ps from registers and +66.8 ps from the queue SRAMs on release 2.1's final layout (release 2.0 +22.7 and +12.5 ps); ECO 3 touches no net of the loop | own, `make -f tools/flow.mk e1` |
| clk_cfg 1,418 ps, clk_lnk 800 ps, scan shift 10 ns | met in both modes; shift +8,640 ps at SS | sign-off |
| hold at SS and FF | +18.7 ps SS, +7.1 ps FF, as release 2.1, func and shift alike, on scan paths out of spare flops | sign-off |
| uncertainty 3% setup and 8 ps hold; 5% OCV, 10% on the SRAMs | set in `constraints/` and accepted | sign-off |
| port budgets 320, 285, 355 and 780 ps | met; port registers within 17.9 ps of their mean arrival (6.3 ps) | sign-off |
| insertion at most 380 ps (clk_core, clk_lnk) and 450 ps (clk_cfg) | latest 378.8, 264.7 and 436.1 ps at SS, as release 2.1, set by the spare flops | own |
| skew at most 60 ps on clk_lnk and clk_cfg | 8.4 and 21.1 ps at SS, as release 2.1 | own |
| scheduled offsets within +/-100 ps, per SRAM and loop register | every SRAM's macro pins at -92.0 to -83.0 ps from the balanced tree at SS and -55.0 to -50.2 ps at FF, listed -85 ps, within 0.1 ps of release 2.1's; no offset on the tracker loop | own |
| SRAM clock pins within the macro's 227 ps transition | 44.6 to 46.5 ps at SS through the ICGx5 gates | own, flow's clock report |
| hold buffers under 7% of cell area, none on an SRAM input | 4.05%, none on an SRAM pin, as release 2.1 | own |
| SLVT at most 32% of instances | 9.67%, as release 2.1 | own |
| 2:1 outline at 62% utilization, die at most 37,800 um2 and at most the derived outline's | die 270.54 x 135.27 um (36,596 um2), 61.69% of the core, release 2.1's outline | sign-off, own |
| a metal-only change: no cell added, removed, moved or resized, nets rerouted at most those touched, base layers, clock tree, pins and the layers V7 to M9 as release 2.1's | 0, 0, 0 and 0 cells; 21 nets rerouted of the 22 touched; every frozen item unchanged; masks M1 to M7 and V1 to V6 | sign-off |
| spare cells about 1% of cell area, a cluster within about 15 um of any register and about 7 um of any tracker or arbiter register | 135 clusters, 283.5 um2 (1.9%), of which release 2.2 uses 7 gates and 1 flop in 4 clusters; 99% of registers within 14.4 um (farthest 23.3 um), 99% of tracker and arbiter registers within 7.0 um (farthest 13.8 um) | own, `make check-spares` |
| wide interfaces north in the neighbours' order, clk_lnk by the flits, clk_core and AXI south | 622 north and 144 south pins on M5 in the generated order, as in release 2.0, on the new edges | own |
| M1 to M7 signal, M8 and M9 power | no signal wire above M7 | sign-off |
| static IR drop within 2% per rail, SRAMs at 1.8 mW | 0.38% (2.6 mV) on the worse rail | sign-off |
| DRC as a stock block, LVS | no marker beyond the stock blocks' rules, no router marker; LVS passes | sign-off |
| one request per core cycle (at least 1,000 per 1,000 cycles) | 1,000 in the workload run, 1,000 from one vault | sign-off |
| one flit per core cycle taken in (at least 1,000 per 1,000 cycles) | 1,000 with clk_lnk at the clk_core period | sign-off |
| about 82,000 cells, `TRACKER_DEPTH` 6 to 20 | 75,782 cells in the patched RTL's synthesis at depth 6 (75,917), 2,176 spare and revision cells in the layout | sign-off |
| testbench coverage and mutants | 99.6% lines, 99.0% branches; 93.3% of mutants and 95.0% of control mutants caught; draws with seeds 2 to 6 at 86.7 to 96.7% of all and 90 to 100% of control mutants (`runs/mutants_2_1.rst`) | sign-off |
| equivalence of the final netlist with the RTL | ECO 3's final netlist proved equal to the patched RTL (`make equiv-eco3`) and release 2.1's to the head RTL, in the landing run and the release run | own, `tools/equivalence.rst` |

## Status

Closed at release 2.2, each review row of the plan's release 2.2 section (`doc/design_review.rst`)
with its test or run:

- L1, spare stages on the configuration block's tightest path: no term joins the read path into the
  response register. The lock's read joins `axi_rdata[31]` inside its OKAY select, the refusal the
  byte-0 strobe leaf of the range check, and the set term the `VAULT_MAP` load enable. `make
  eco3-joins` read the slack through every joined net at SS and FF on release 2.1 before the change
  and on the ECO's layout: the worst is now +10.5 ps at SS into the lock (`runs/eco3.rst`). The first
  edit list, with the lock 85 um from the range check behind a buffer, missed by 3.8 ps and was
  dropped.
- L2, the byte-write run against the lock: in the ECO's testbench `+test=cfg_bytes` ends its loop at
  bit 30, and the lock cases at its end write bit 31 with `rst_core_n` after each lock
  (`+test=map_lock` runs them alone); every run of the ECO's bench passes (16 of 16 in the whole run of `signoff/vru_eco3.toml` with `--record`).
- L3, the proof's pairing of the lock: the patched RTL brings the first flop of `gen_spare_core[7]`
  out of `vru_spare` as the lock, and `make equiv-eco3` proves the ECO's final netlist equal to the
  patched RTL; sign-off's equiv on `vru_eco3` passed 6 of 6.
- L4, the router moving clock wires: only the touched nets are routed, in a scratch session with every
  other net held as special wiring, and `flow/splice_wires.py` stops on any changed component or
  untouched net (`make metal-eco-bad-input`). Clock insertion and every offset group read as release
  2.1's within 0.1 ps at both corners (`make checks-eco3`), and sign-off's frozen check passed with 21
  nets rerouted of the 22 touched.
- L5, a cut locking write failing on retry: the interface specification tells the host to read
  `VAULT_MAP` before retrying a locking write, and the lock cases sweep a locking write across
  `rst_cfg_n` and read it back before the retry.
- Hand-off: the views' timing left the spare flops, and in shift the gated registers, unclocked,
  because OpenSTA passes no rising edge through the kit's clock gate while ENA or SE is held at 1,
  and counted the clk_core port budgets 2.4 ps late. Every hand-off timing session now cuts those
  pins, the views read sign-off's figures in every mode and corner, and `make handoff` and `make
  handoff-bad-input` pass for releases 2.1 and 2.2 (`runs/handoff_2_1.rst`).
- Release 1.2's two mutant survivors (the divider's phase held low, `core_hold` stuck at 0) and the
  byte-1 flag of `DROP_FULL[0]` are caught by new runs of the head's testbench, shown in the draws
  with seeds 2 and 5. The draws with seeds 2 to 6 on ECO 3's patched RTL caught 27 to 29 of 30 mutants
  over all modules and 18 to 20 of 20 in control logic, and every mutant drawn in the lock logic
  (`runs/mutants_2_2.rst`).

Closed at release 2.1:

- Register-bank gates: 144 banks (the vault queues' head prefetch places and enqueue staging, the
  atomic contexts) are gated on their registered load enables and open in shift. Before routing
  the worst enable setup was +78.4 ps at SS and the worst hold +103.6 ps at FF
  (`runs/release_2_1.rst`). Power at the workload fell from 109.6 to 93.7 mW (`runs/power.rst`).
- Spare cells (review rows P2 to P4): 135 clusters behind `vru_spare`, held by synthesis, both
  proofs and the gate-level runs, placed by `flow/spares.tcl` on free sites before the main
  placement and fixed; each cluster's gate hangs on its domain's tree with its enable tied high, and
  its flops sit in that domain's chains with D tied low. `make check-spares` holds every spare and
  revision cell to the synthesized netlist, fixed and tied open, and lists the spare flops by clock
  and chain. The hand-off lists every cluster's place (`spares.csv`).
- Revision: the eight revision bits of ID come from tie-cell pairs beside the configuration block's
  read registers, and ID still reads 0x56525502.
- The outline follows the design: 270.54 x 135.27 um at 61.69%, derived in the specification's
  outline section from a trial layout. Macros, pins, grid and skew chains were derived again by the
  flow's scripts, and no macro changed its neighbours or orientation.
- The E1 loop (row P2): its margin had been lost to synthesis and repair, not to placement. The flow
  now times the loop's registers with 40 ps more setup uncertainty, and the final E1 paths read
  +67.7 and +66.8 ps at SS against +22.7 and +12.5 ps (`runs/release_2_1.rst`). The specification
  states that a fix in the E1 loop needing more than one spare stage needs new base layers.
- Scan inputs: the hold margin is derived from sign-off's reference registers
  (`scripts/port_reference.py`, 5 ps on clk_core and 3 ps on clk_lnk, measured again on release
  2.1's run), and func setup at SS on the scan inputs went from +1.1 to +43.3 ps; their worst hold
  at FF is +7.9 ps (`scan_in[12]`, a clk_cfg chain head) against +9.6 ps.
- Base layers (row P1): `runs/base_layers_2_1.digest` records every instance's name, master, place
  and orientation, fill included, with the tools' versions. `make signoff` compares the rebuilt
  layout with it, and the ECO template's first step rebuilds the start and stops before any edit
  when it does not match (`make eco-digest-bad-input` shows it stopping on a layout with one cell
  moved).
- The GDS is reproducible from the commit: the md5 difference of release 2.0's GDS was the writer's
  dates alone, which the gds stage now sets to zero (`doc/integration.rst`).
- SRAM inputs behind hold buffers: the first layout with the bank gates had 29, put there by the
  repair after the tree with both corners loaded; the nets into the SRAM inputs are now kept from
  buffering, and the released layout has none.

Closed at earlier releases, and unchanged: the SRAM clock gates (release 2.0, `runs/release_2_0.rst`),
the parser defect and ECO 2 (`runs/eco2.rst`), ECO 1 (`runs/eco1.rst`), the SRAM and divider clock
chains from the trunk of the register tree (`runs/clock_tree.rst`), the router-marker repair
(`runs/route_repair.rst`).

Open, and not judged by the sign-off command:

- The clk_core insertion is 378.8 ps at SS against its 380 ps limit. The spare flops arrive up to
  23 ps after the registers of their leaf and set the latest arrival; pulling them in was not tried.
- The spare clusters take 1.9% of the cell area against the planned 1%, because the tracker and
  arbiter registers spread over about 9,300 um2 and take 94 SLVT clusters at 10 um. 1% of registers
  lie farther than 14.4 um from a cluster (the farthest 23.3 um, AXI port registers between the
  south macros) and 1% of tracker and arbiter registers farther than 7.0 um (the farthest 13.8 um).
  The single clk_cfg cluster lies up to 90 um from the configuration block's registers.
- Hold at FF is +7.1 ps, on a scan path out of a spare flop, with the 8 ps of hold uncertainty
  already counted. The chip's flat timing should check hold inside the block again.
- The scan inputs 9 to 12 start on clk_cfg flops, which the flow times through the divider's bypass
  while `scan_mode` is free; its repair and sign-off disagree by 50 ps on these paths. They meet.
- The lock's set term is the worst path of release 2.2 at SS, +10.5 ps against release 2.1's +43.3
  ps. A metal-only change can neither size nor add a cell, so this is the margin the release keeps.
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
(`scripts/spare_report.py`), the base-layer digest, the landing run's gate on the routed design, the
ECO scripts' cone search, the power tables (`scripts/power_table.py`) and the hand-off checks. Each
is seen to fail on a bad input (`make check-bad-inputs`, `make gate-bad-input`, `make
base-digest-bad-input`, `make eco-bad-input`, `make eco-digest-bad-input`, `make handoff-bad-input`;
the power tables' in `runs/power.rst`).

## Hand-off

`make handoff` builds these views of release 2.2 into `build/handoff`, with an index that names the
release and lists the files and their corners; `make handoff HANDOFF_RELEASE=2.1` builds release
2.1's. Release 2.2 keeps release 2.1's cells, pins and abstract; its GDS, netlist, parasitics,
Liberty and spare list are new. The views of releases 2.0, 1.2, 1.1 and 1.0 are built by `make handoff` at their own commits
(table above). `doc/integration.rst` describes each view.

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
| spare clusters and revision tie cells, with kind, clock, Vt, place and wiring, and the cells that release 2.2 uses | `spares.csv` |

The same target times the block from these views at both corners and in both modes, compares the
slack with the sign-off run's, fails on any register without a clock arrival, and checks that the
abstract obstructs the whole block on every layer from M1 to M8. OpenSTA passes no rising edge
through the kit's clock gate while ENA or SE is held at 1, so every timing session of the hand-off
first cuts SE of every clock gate and ENA of every spare gate, and a timing run of the views must do
the same (`doc/integration.rst`). On release 2.1 the views had counted the clk_core port budgets
from a register 2.4 ps later than sign-off's, because the spare flops were left out of the mean
arrival. The views now read sign-off's figures in every mode and corner, and `make handoff` and
`make handoff-bad-input` passed for releases 2.1 and 2.2 in the working tree (`runs/handoff_2_1.rst`);
release 2.2's setup in func at SS reads +10.6 ps from the views against +10.5 ps at sign-off.

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the landing checks, in lanes: the sign-off command's `lock,design,bench,mutants,coverage` on the RTL and `lock,design,bench,mutants` on ECO 3's patched RTL from the start; the flow at full size through detailed routing and its timing ECO; `--early` on the placed DEF and the floorplan and scan check beside routing; once the flow is done, the gate on its result, the own checks' bad inputs and the gate's, the base-layer digest's check and the ECO template's first step on a layout with one cell moved, the ECO scripts' cone search on its bad input, ECO 3's layout through detailed routing with the splice and spare checks on their bad inputs and its proof, and the equivalence checker's proof of the final netlist against the RTL. The last line counts passes and failures |
| `make signoff` | every stage from a clean checkout to GDS, the proof of the final netlist, the whole sign-off run (`signoff/vru.toml`), the own checks and the base-layer digest's comparison, then ECO 3 (its layout, proof, whole sign-off run of `signoff/vru_eco3.toml` and own checks); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars |
| `make eco3-gds`, `make equiv-eco3`, `make checks-eco3` | ECO 3's layout from release 2.1's (digest first), its proof against the patched RTL, its own checks |
| `make eco3-joins`, `make eco3-picture` | the slack through every net that ECO 3 touches at SS and FF on both layouts (after `signoff run ... --only slack` of each into `build/signoff/base_slack` and `build/signoff/eco3_slack`), and the picture of the changed nets |
| `make handoff`, `make handoff-bad-input` | the hand-off views of release 2.2 (`HANDOFF_RELEASE=2.1` for release 2.1) and their checks, then the checks on damaged views |
| `make base-digest-check`, `make base-digest` | compare the final DEF's base layers with `runs/base_layers_2_1.digest`, or write the digest |
| `make equiv-release RELEASE_NETLIST=... RELEASE_STAGES=...` | the equivalence checker on a final netlist built elsewhere, such as an earlier release's, against the head RTL |
| `make cases` | the testbench's generated cases, written again by the reference model's generator |
| `make sim-verilator`, `make sim` | the testbench runs in Verilator and, in four states, in the simulator |
| `make model` | the two ordering-protocol models (outside CI; needs the Debian package rumur) |

The test command is `make ci`, run by `.ci/run`. On a clean clone of commit `e55fb42`, with the
release run's flow and first whole sign-off run beside it on the 15 cores, `.ci/run` passed 15 of 15
in 909 s (15.2 minutes). The function checks of ECO 3's patched RTL (`lock,design,bench,mutants`, 904
s) and of the head RTL (`lock,design,bench,mutants,coverage`, 890 s) set its length; the flow's chain
beside them, placement (100 s), the flow to its final database (234 s) and the gate on the routed
design (414 s), took 748 s, and `--early` on the placed DEF 602 s. ECO 3's layout stage with the
splice and spare checks on their bad inputs took 90 s and its proof 92 s. The other checks run beside
them. Stages keep a stamp of their
inputs' content and run again only when it changes; `build/` may be a link to a cache folder. The ECO
scripts for a change with new cells (`flow/functional_eco.tcl`, `flow/eco_cones.py`) stay beside the
metal-only ones (`flow/metal_eco.tcl`, `flow/splice_wires.py`); `tools/eco.mk` and `scripts/eco.mk`
declare ECO 3.

The project needs these installed tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenSTA, Verilator, Yosys, Python 3,
the Z3 solver (the ECO scripts' cone search), patch and rsync.
