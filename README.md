# Palmarosa-VRU

Palmarosa-VRU is the vault request unpacker of one link in the logic base die of a stacked DRAM cube.
It takes CRC-checked packets from the link layer as 128-bit flits, brings them from the link's
forwarded clock into the core clock through a dual-clock FIFO, splits every packet into header,
payload and tail, stores the payload in an SRAM packet buffer and the descriptor in one of 16 vault
queues, holds back any request that overlaps a write or atomic still in flight in its vault, and
sends one 32-byte request per core cycle to the vault switch against per-vault credits. Atomics are
read, modified in the block and written back. Freed buffer space returns to the link as tokens, and
an AXI4-Lite port carries the address map and error counters. The block is one flat level, module
`vru`, on ASAP7 at 1.41 GHz (SS, 0.63 V, 100 C), with 26 two-port SRAMs and `TRACKER_DEPTH` 6.

<img src="runs/eco2.jpg" width="480" alt="routed layout of release 1.2">

The design is described in `doc/specification.rst` (the block), `doc/interface.rst` (ports, pin order
and outcomes where requests meet), `doc/integration.rst` (clocks, resets, power and the hand-off
views) and `doc/design_review.rst` (the review of the plan and what covers each finding). Run records
are in `runs/`, the tools and the steps that each one runs in `tools/README.rst`.

## Releases

Releases are named by commit; the repository carries no tags.

Release 1.2 is commit `1569104`. It is ECO 2 on release 1.1's routed layout and fixes a parser defect
that releases 1.0 and 1.1 share: when a vault's queue refused the descriptor of a 48, 80 or 112-byte
write, the drop freed the chunk that the chunk list held before the packet and never freed the one
that the write took with its tail flit. Every slot of the descriptor's chunk list now takes the chunk
granted in the tail's cycle, so a queue-full drop frees exactly the chunks that its write took and
returns its LNG tokens (the specification's section "Vault queues and drops" lists them for each
packet). Ports, pins, pin order, outline, clocks, modes, the skew schedule and the registers are
those of release 1.1, and ID still reads 0x56525502. The RTL and testbench stay as released in 1.0;
ECO 2's patches in `eco/eco2/` are applied by make after ECO 1's to a copy, and the ECO stage copies
the new logic into release 1.1's final database (`runs/eco2.rst`). One `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of the release commit rebuilt the layouts of releases
1.0, 1.1 and 1.2 and printed SIGNOFF PASS on release 1.0's layout and on ECO 2's, and every own check
passed on both layouts (`runs/signoff_release_1_2.rst`). The design is signed off at release 1.2.

Release 1.1 is commit `f257345`: ECO 1 on release 1.0's layout, which lets the configuration master
write `VAULT_MAP` a byte at a time and makes ID read revision 2 (`runs/eco1.rst`,
`runs/signoff_release_1_1.rst`). Release 1.0 is commit `0dd3f53` (`runs/signoff_release.rst`).
`make` still rebuilds both layouts byte for byte. Release 1.1's sign-off configuration
(`signoff/vru_eco1.toml`) can still be run by name, but it is not in the release run: release 1.2
replaces it, its testbench fails the drops run on the parser defect (listed in `signoff/pending`),
and ECO 1's layout is rebuilt there only as ECO 2's start.

## Targets and results

Figures are release 1.2's, from its release run on ECO 2's layout (`runs/signoff_release_1_2.rst`,
with the ECO's own figures in `runs/eco2.rst`) unless the source says *own*: those come from the
project's check scripts on the same layout, or from `make handoff` on it. Where an earlier release
differs, its figure from its release run follows in brackets. SS is 0.63 V 100 C, FF 0.77 V 0 C.
Figures through the SRAMs rest on their typical-only views and are estimates.

| target (specification) | measured | source |
|---|---|---|
| clk_core 709 ps (1.41 GHz) at SS, setup | +29.0 ps worst slack, func SS, on ECO 1's response path (1.0: +44.7 ps) | sign-off |
| clk_cfg 1,418 ps, clk_lnk 800 ps, scan shift 10 ns | met in both modes; shift +8,552 ps at SS | sign-off |
| hold at SS and FF | +19.3 ps SS, +6.5 ps FF (func; 1.1: +6.6, 1.0: +6.7), +6.9 ps FF (shift) | sign-off |
| uncertainty 3% setup and 8 ps hold; 5% OCV, 10% on the SRAMs | set in `constraints/` and accepted | sign-off |
| port budgets 320, 285, 355 and 780 ps | met; port registers within 4.8 ps of their mean arrival | sign-off |
| insertion at most 380 ps (clk_core, clk_lnk) and 450 ps (clk_cfg) | latest 352.9, 248.1 and 421.0 ps at SS (1.0: 420.4 on clk_cfg) | own |
| skew at most 60 ps on clk_lnk and clk_cfg | 6.1 and 9.1 ps at SS (1.0: 9.0 on clk_cfg) | own |
| scheduled offsets within +/-100 ps, per SRAM and loop register | all 27 scheduled rows within 100 ps of the balanced tree at SS and FF; no offset on the tracker loop | own, `make handoff` skew table |
| hold buffers under 7% of cell area | 2.05%, none on an SRAM input | own |
| SLVT at most 32% of instances | 9.55% | own |
| 2:1 outline at 62% utilization, die at most 37,800 um2 | die 274.86 x 137.43 um (37,774 um2), 61.2% of the core | sign-off, own |
| wide interfaces north in the neighbours' order, clk_lnk by the flits, clk_core and AXI south | 622 north and 144 south pins on M5 in the generated order, unchanged from 1.0 and 1.1 | own, sign-off frozen check |
| M1 to M7 signal, M8 and M9 power | no signal wire above M7 | sign-off |
| static IR drop within 2% per rail, SRAMs at 1.8 mW | 1.48% (10.4 mV) on the worse rail, with each SRAM taken at 9.5 mW | sign-off |
| DRC as a stock block, LVS | no marker beyond the stock blocks' rules, no router marker; LVS passes | sign-off |
| one request per core cycle (at least 1,000 per 1,000 cycles) | 1,000 in the workload run, 1,000 from one vault | sign-off |
| one flit per core cycle taken in (at least 1,000 per 1,000 cycles) | 1,000 with clk_lnk at the clk_core period | sign-off |
| about 82,000 cells, `TRACKER_DEPTH` 6 to 20 | 89,190 synthesized cells of the twice-patched RTL at depth 6 (1.1: 89,100, 1.0: 88,911) | sign-off |
| testbench coverage and mutants | at the release commit 99.6% lines, 99.0% branches; 93.3% of mutants and 95.0% of control mutants caught (the survivors as in 1.0, `runs/mutant_survivors.rst`) | sign-off |
| equivalence of the final netlist with the RTL | ECO 2's final netlist proved equal to the twice-patched RTL, ECO 1's to its patched RTL and release 1.0's to the RTL, all in the landing run; ECO 2's also in the release run | own, `tools/equivalence.rst` |
| ECO 1: at most 60 cells added, none of release 1.0's moved or resized, at most 335 nets rerouted | 55 added, 36 removed, 0 moved, 0 resized, 293 nets rerouted; ports, pins, pin order, outline, placement and clock tree unchanged | sign-off frozen check and goals |
| ECO 2: at most 28 cells added, none of release 1.1's moved or resized, at most 155 nets rerouted | 25 added, 24 removed, 0 moved, 0 resized, 128 nets rerouted; ports, pins, pin order, outline, placement and clock tree unchanged from release 1.1 | sign-off frozen check and goals |

## Status

Closed at release 1.2:

- The parser defect (review row C2): the drops run fails on release 1.1's RTL and passes on release
  1.2's RTL and on ECO 2's synthesized and final netlists, and the reference model's generated cases
  cover a queue-full drop of a 48, 80 and 112-byte write and `VAULT_MAP` byte writes between packets.
  A search of the RTL for the same hazard in the parser's drop and free paths, the free list, the
  token return, the atomic engine and the vault queues found no further instance (`runs/eco2.rst`).
- ECO 2: the stage (`make eco2-gds`), the same scripts as ECO 1's given ECO 2's name, patches and
  start, finds the 24 registers of chunk slots 1 to 3, adds 25 cells and removes 24, and needs no
  setup repair. The frozen check holds ports, pins, pin order, outline, placement and clock tree to
  release 1.1's final DEF. The equivalence checker proves the final netlist equal to the
  twice-patched RTL.
- The ECO scripts' duplicates are merged (one extraction script, one cone walk, one reroute
  procedure, one make template); release 1.0's and ECO 1's final DEFs rebuild byte for byte.
- A check of the round-robin order across vaults, as the interface specification states it, in the
  single_vault run.
- Mutant draws with seeds 2 to 6 on ECO 2's configuration catch 90.0 to 96.7% of the 30 mutants over
  all modules and 90 to 100% of the control mutants, with checks added after the release run for
  their survivors (commit `95cfcbc`); seed 5's draw put a mutant in ECO 2's changed line, which the
  drops run caught. Coverage on that testbench is 99.6% of lines and 99.0% of branches. Every
  survivor but two (listed below as open) has a test or a reason from the RTL in `runs/eco2.rst`.
  The release run took the testbench of the release commit; the one with these checks passed the
  bench check on the RTL in each draw and the gate-level check on ECO 2's synthesized and final
  netlists (`signoff run signoff/vru_eco2.toml --only gatesim`, 24 of 24), outside a whole run.

Closed at release 1.1 and 1.0, and unchanged: ECO 1's change and its tests (`runs/eco1.rst`); sign-off
of release 1.0's layout with nothing pending; the SRAM and divider clock chains from the trunk of the
register tree (`runs/clock_tree.rst`); the router-marker repair (`runs/route_repair.rst`); the
equivalence proofs (`tools/equivalence.rst`).

Open, and not judged by the sign-off command:

- Releases 1.0 and 1.1 keep the parser defect. Release 1.1's configuration lists its failing drops
  run, and the coverage and mutant checks that the sign-off command then leaves out, in
  `signoff/pending`.
- Two mutant survivors have neither a test nor a proof: the clock divider's phase held low and
  `core_hold` stuck at 0. Each moves by one core cycle, within a clk_cfg cycle, the point at which the
  configuration port applies a command or leaves reset, which the specification does not state at
  that resolution (`runs/eco2.rst`).
- Neither specification gives the direction of the round robin across vaults, so its check asks only
  that the vaults with an eligible head are granted in one fixed order that write-backs do not move.
- The search for the defect's siblings rests on reading the RTL; the clock divider, the synchronizers
  and the AXI handshake were not searched, and no run aims at a descriptor refused in the cycle in
  which a grant frees its queue's 64th place.
- ECO 1 moved the worst setup path to the new response logic, +29.0 ps against release 1.0's +44.7
  ps; ECO 2 leaves it there.
- The neighbours' port lists in `flow/neighbours/` were written for this project from the interface
  specification, since no released list exists. The pin order must be confirmed against the real
  link layer and vault switch, and the layout rebuilt if it changes.
- The SRAMs have typical-only views, so every figure through them (SRAM paths, the skew schedule's
  offsets, the SRAMs' power and drop) is an estimate.
- Hold at FF is +6.5 ps, with the 8 ps of hold uncertainty already counted. The chip's flat timing
  should check hold inside the block again, since its own clock tree and parasitics around the
  block's pins differ from the block's constraints.
- The resolved hand-off constraints credit each output with its whole clock path, so a single output
  path can read slightly better there than in sign-off; the worst slack of each mode and corner
  agrees within 0.1 ps.

The RTL was frozen at commit `00d6731`. Known design limits, described in the specification: a
vault's multi-request writes leave at most one request every three core cycles (reads and all vaults
together reach one per cycle); a packet cut by `rst_lnk_n` returns its tokens only when the link's
next flit arrives.

The project's own scripts cover what the sign-off command does not measure: insertion delay, skew
and the offset table (`scripts/clock_tree.tcl`), the hold-buffer share, the Vt mix, the floorplan
and scan targets, a scan shift simulation through all 16 chains, a four-state reset simulation, the
landing run's gate on the routed design, the ECOs' cone search, and the hand-off checks. Each is seen to
fail on a bad input (`make check-bad-inputs`, `make gate-bad-input`, `make eco-bad-input`, `make
handoff-bad-input`).

## Hand-off

`make handoff` builds these views of release 1.2, the layout of ECO 2, into `build/handoff`, with an
index that names the release and lists the files and their corners. `make handoff
HANDOFF_RELEASE=1.1` and `HANDOFF_RELEASE=1.0` build the earlier releases' views from their own
layouts into `build/handoff_1.1` and `build/handoff_1.0`. `doc/integration.rst` describes each.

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

The same target times the block from these views at both corners and in both modes, compares the
slack with the sign-off run's, and checks that the abstract obstructs the whole block on every layer
from M1 to M8. In the working tree at the release commit's layouts, on release 1.2's layout, every
worst slack agreed within 0.1 ps (setup +29.0 ps at SS, hold +6.5 ps at FF), the skew table held all
27 scheduled rows within 100 ps, the pin order matched and the abstract covered M1 to M8; `make
handoff` took 25 minutes beside the release run's flow. `make
handoff-bad-input` then showed each of these checks failing on a damaged view (2 minutes), the
abstract's on a copy of the built LEF without its M3 obstructions. `make handoff HANDOFF_RELEASE=1.1` and `HANDOFF_RELEASE=1.0` then
built the earlier releases' views in the same tree, and their checks passed (27 and 26 minutes).

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the landing checks, in lanes: the sign-off command's `lock,design,bench,mutants,coverage` on the RTL and `design,bench,mutants,coverage` on each ECO's patched copy, from the start; the flow at full size through detailed routing and its timing ECO; `--early` on the placed DEF and the floorplan and scan check beside routing; once the flow is done, the gate on its result, the own checks and the gates on their bad inputs and the cone search's, the equivalence checker's proof of the final netlist against the RTL, then ECO 1 and ECO 2 in turn, each with its gate and its proof against its patched RTL beside the next step. The last line counts passes and failures |
| `make signoff` | every stage from a clean checkout to GDS, ECO 1 and ECO 2 included, the proof of ECO 2's final netlist, then the whole sign-off runs and own checks of release 1.0's layout (`signoff/vru.toml`) and of ECO 2's (`signoff/vru_eco2.toml`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars |
| `make eco1-gds`, `make eco2-gds`, `make equiv-eco1`, `make equiv-eco2` | ECO 1 on release 1.0's final database and ECO 2 on ECO 1's, and the proofs of their final netlists against their patched RTL |
| `make eco2-cases` | ECO 2's generated testbench cases, written again by the twice-patched reference model |
| `make handoff`, `make handoff-bad-input` | the hand-off views of release 1.2 and their checks, then the checks on damaged views of the same release (`HANDOFF_RELEASE=1.1` or `1.0` for the earlier releases) |
| `make sim-verilator`, `make sim` | the testbench runs in Verilator and, in four states, in the simulator |
| `make model` | the two ordering-protocol models (outside CI; needs the Debian package rumur) |

The test command is `make ci`, run by `.ci/run`. On a clean clone of commit `95cfcbc`, with nothing
else running on the 15 cores, it passed 16 of 16 in 1,639 s (27 minutes). Its length is set by one
chain: placement (55 s), the flow to its final database (883 s), ECO 1's stage with its gate (341 s),
ECO 2's stage with its gate (336 s) and ECO 2's proof (23 s). The function checks of the RTL and of
both patched copies start at once and end after 755 s, and every other check, ECO 1's proof among
them, runs beside that chain. Stages keep a stamp of their inputs' content and run again only when
it changes; `build/` may be a link to a cache folder.

The project needs these installed tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenSTA, Verilator, Yosys, Python 3,
the Z3 solver (the ECOs' cone search), patch and rsync.
