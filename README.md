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

<img src="runs/eco1.jpg" width="480" alt="routed layout of release 1.1">

The design is described in `doc/specification.rst` (the block), `doc/interface.rst` (ports, pin order
and outcomes where requests meet), `doc/integration.rst` (clocks, resets, power and the hand-off
views) and `doc/design_review.rst` (the review of the plan and what covers each finding). Run records
are in `runs/`, the tools and the steps that each one runs in `tools/README.rst`.

## Releases

Release 1.1 is commit `f257345` (tag `v1.1`). It is ECO 1 on release 1.0's routed layout: a
`VAULT_MAP` write is accepted when byte 0 is strobed, with the bytes that are not strobed counted as
zero in the range check, so the configuration master can set the vault interleave a byte at a time,
and ID reads 0x56525502 (its low byte is the revision). Writes to every other register still need
all four strobes. Ports, pin order, outline, clocks, modes and the skew schedule are those of
release 1.0. The RTL and testbench stay as released in 1.0; the change is a set of patches in `eco/`
that make applies to a copy, and the ECO stage copies the new logic into release 1.0's final
database (`runs/eco1.rst`). One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of the
release commit printed SIGNOFF PASS on both configurations, 29 checks on release 1.0's layout and 30
on ECO 1's, and every own check passed on both layouts (`runs/signoff_release_1_1.rst`). The design
is signed off at release 1.1. Checks added to its testbench after that run show a parser defect that
both releases share; it is open and listed below.

Release 1.0 is commit `0dd3f53` (tag `v1.0`), whose whole sign-off run with the release bars printed
SIGNOFF PASS (`runs/signoff_release.rst`). `make` still rebuilds its layout byte for byte, and `make
signoff` runs both levels: release 1.0's layout with `signoff/vru.toml` and ECO 1's with
`signoff/vru_eco1.toml`, each with the own checks.

## Targets and results

Figures are release 1.1's, from its release run on the ECO layout (`runs/signoff_release_1_1.rst`,
with the ECO's own figures in `runs/eco1.rst`) unless the source says *own*: those come from the
project's check scripts on the same layout, or from `make handoff` on it. Where release 1.0 differs,
its figure from its release run (`runs/signoff_release.rst`) follows in brackets. SS is 0.63 V 100
C, FF 0.77 V 0 C. Figures through the SRAMs rest on their typical-only views and are estimates.

| target (specification) | measured | source |
|---|---|---|
| clk_core 709 ps (1.41 GHz) at SS, setup | +29.0 ps worst slack, func SS, on the ECO's response path (1.0: +44.7 ps) | sign-off |
| clk_cfg 1,418 ps, clk_lnk 800 ps, scan shift 10 ns | met in both modes; shift +8,552 ps at SS | sign-off |
| hold at SS and FF | +19.3 ps SS, +6.6 ps FF (func; 1.0: +6.7), +6.9 ps FF (shift) | sign-off |
| uncertainty 3% setup and 8 ps hold; 5% OCV, 10% on the SRAMs | set in `constraints/` and accepted | sign-off |
| port budgets 320, 285, 355 and 780 ps | met; port registers within 4.8 ps of their mean arrival | sign-off |
| insertion at most 380 ps (clk_core, clk_lnk) and 450 ps (clk_cfg) | latest 352.9, 248.1 and 421.0 ps at SS (1.0: 420.4 on clk_cfg) | own |
| skew at most 60 ps on clk_lnk and clk_cfg | 6.1 and 9.1 ps at SS (1.0: 9.0 on clk_cfg) | own |
| scheduled offsets within +/-100 ps, per SRAM and loop register | all 27 scheduled rows within 100 ps of the balanced tree at SS and FF; no offset on the tracker loop | own, `make handoff` skew table |
| hold buffers under 7% of cell area | 2.05%, none on an SRAM input | own |
| SLVT at most 32% of instances | 9.55% | own |
| 2:1 outline at 62% utilization, die at most 37,800 um2 | die 274.86 x 137.43 um (37,774 um2), 61.2% of the core | sign-off, own |
| wide interfaces north in the neighbours' order, clk_lnk by the flits, clk_core and AXI south | 622 north and 144 south pins on M5 in the generated order, unchanged from 1.0 | own, sign-off frozen check |
| M1 to M7 signal, M8 and M9 power | no signal wire above M7 | sign-off |
| static IR drop within 2% per rail, SRAMs at 1.8 mW | 1.48% (10.4 mV) on the worse rail, with each SRAM taken at 9.5 mW | sign-off |
| DRC as a stock block, LVS | no marker beyond the stock blocks' rules, no router marker; LVS passes | sign-off |
| one request per core cycle (at least 1,000 per 1,000 cycles) | 1,000 in the workload run, 1,000 from one vault | sign-off |
| one flit per core cycle taken in (at least 1,000 per 1,000 cycles) | 1,000 with clk_lnk at the clk_core period | sign-off |
| about 82,000 cells, `TRACKER_DEPTH` 6 to 20 | 89,100 synthesized cells of the patched RTL at depth 6 (1.0: 88,911) | sign-off |
| testbench coverage and mutants | at the release commit 98.8% lines, 98.0% branches; 93.3% and 95.0% of mutants caught (the survivors as in 1.0, `runs/mutant_survivors.rst`). The testbench has since gained checks, and its drops run fails on a parser defect, so neither figure is taken on it now (see Status) | sign-off |
| equivalence of the final netlist with the RTL | ECO 1's final netlist proved equal to the patched RTL, release 1.0's to the RTL, both in the landing run | own, `tools/equivalence.rst` |
| ECO 1: at most 60 cells added, none of release 1.0's moved or resized, at most 335 nets rerouted | 55 added, 36 removed, 0 moved, 0 resized, 293 nets rerouted; ports, pins, pin order, outline, placement and clock tree unchanged | sign-off frozen check and goals |

## Status

Closed at release 1.1:

- ECO 1: the stage (`make eco1-gds`) finds the eight registers whose next state changed, reads 83 nets
  of their new cones from the released layout, adds 55 cells, removes 36 and repairs setup on the
  new cells alone. The sign-off command's frozen check holds ports, pins, pin order, outline,
  placement and clock tree to release 1.0's final DEF (`runs/eco1.rst`).
- Tests of the change: the testbench run `cfg_bytes` passes on the patched RTL and fails on release
  1.0's; the whole testbench of the release commit passes on the patched RTL and, in the release run, on the ECO's synthesized and final netlists; the equivalence checker proves
  the ECO's final netlist equal to the patched RTL.
- Landing checks: the ECO stage, its gate, its proof and the function checks of the patched copy are
  in `make ci`; the hand-off views of release 1.1 come from the ECO layout, and the abstract's
  obstruction check is shown failing on a copy without one layer's obstructions.

Closed at release 1.0, and unchanged in 1.1: sign-off of release 1.0's layout with nothing pending; the SRAM and
divider clock chains from the trunk of the register tree (`runs/clock_tree.rst`); the router-marker
repair (`runs/route_repair.rst`); the equivalence proofs (`tools/equivalence.rst`).

Open, and not judged by the sign-off command:

- A parser defect that releases 1.0 and 1.1 share: when a vault's queue refuses the descriptor of a
  48, 80 or 112-byte write, the drop frees the chunk that the slot held before the packet and leaks
  the one that the write took, so the buffer loses chunks and a queued payload can be overwritten.
  It needs a queue-full drop, which a host that keeps no more than 64 packets outstanding to each
  vault never causes. Checks added to release 1.1's testbench after its release run show it: the
  drops run fails, and it is listed in `signoff/pending` with the coverage and mutant checks, which
  the sign-off command takes only when every run passes. A same-cycle bypass for the chunk list
  passed every run on a copy of the RTL; the fix is left to the next ECO
  (`runs/drop_chunk_defect.rst`).
- Mutant draws on the patched copy with seeds 2 to 6 caught 73 to 83% of all mutants at the release
  commit, under the bar of 85% that the sign-off draw meets. The added checks raised seeds 2 and 3
  to 86.7% and 96.7% on a copy of the testbench without the failing check; seeds 4 to 6 were not
  repeated, and the survivors left are listed in `runs/drop_chunk_defect.rst`.
- The ECO moves the worst setup path to the new response logic, +29.0 ps against release 1.0's
  +44.7 ps.
- The neighbours' port lists in `flow/neighbours/` were written for this project from the interface
  specification, since no released list exists. The pin order must be confirmed against the real
  link layer and vault switch, and the layout rebuilt if it changes.
- The SRAMs have typical-only views, so every figure through them (SRAM paths, the skew schedule's
  offsets, the SRAMs' power and drop) is an estimate.
- Hold at FF is +6.6 ps, with the 8 ps of hold uncertainty already counted. The chip's flat timing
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
landing run's gate on the routed design, ECO 1's cone search, and the hand-off checks. Each is seen to
fail on a bad input (`make check-bad-inputs`, `make gate-bad-input`, `make eco1-bad-input`, `make
handoff-bad-input`).

## Hand-off

`make handoff` builds these views of release 1.1, the layout of ECO 1, into `build/handoff`, with an
index that names the release and lists the files and their corners. `make handoff
HANDOFF_RELEASE=1.0` builds release 1.0's views from its own layout into `build/handoff_1.0`.
`doc/integration.rst` describes each.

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
from M1 to M8. In the release run's checkout, on release 1.1's layout, every worst slack agreed
within 0.1 ps (setup +29.0 ps at SS, hold +6.6 ps at FF), the skew table held all 27 scheduled rows
within 100 ps, the pin order matched and the abstract covered M1 to M8; `make handoff` took 40
minutes beside a landing run. `make handoff-bad-input` then showed each of these checks failing on a
damaged view, the abstract's on a copy of the built LEF without its M3 obstructions. On release
1.0's layout `make handoff HANDOFF_RELEASE=1.0` gave the same agreement in an earlier run and took 29
minutes.

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the landing checks, in lanes: the sign-off command's `lock,design,bench,mutants,coverage` and the same on ECO 1's patched copy beside the flow; the flow at full size through detailed routing and its timing ECO; `--early` on the placed DEF and the floorplan and scan check beside routing; once the flow is done, the gate on its result, the own checks and the gate on their bad inputs, the equivalence checker's proof of the final netlist against the RTL, and ECO 1 with its gate, its proof against the patched RTL and its bad input. The last line counts passes and failures |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run and the own checks for release 1.0's layout (`signoff/vru.toml`), then ECO 1, its proof, its whole sign-off run (`signoff/vru_eco1.toml`) and the own checks on its layout; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars |
| `make eco1-gds`, `make equiv-eco1` | ECO 1 on release 1.0's final database, and the proof of its final netlist against the patched RTL |
| `make handoff`, `make handoff-bad-input` | the hand-off views of release 1.1 and their checks, then the checks on damaged views of the same release (`HANDOFF_RELEASE=1.0` for release 1.0) |
| `make sim-verilator`, `make sim` | the testbench runs in Verilator and, in four states, in the simulator |
| `make model` | the two ordering-protocol models (outside CI; needs the Debian package rumur) |

The test command is `make ci`, run by `.ci/run`. On a clean clone of commit `c07cc13` it passed 13 of
13 in 3,071 s on 15 cores, while `make handoff` shared the machine; the flow and ECO 1's lane after it
are the critical path, and the time is over the aim of about 30 minutes. Stages keep a stamp of
their inputs' content and run again only when it changes; `build/` may be a link to a cache folder.

The project needs these installed tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenSTA, Verilator, Yosys, Python 3,
the Z3 solver (ECO 1's cone search), patch and rsync.
