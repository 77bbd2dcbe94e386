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

<img src="runs/signoff_release.jpg" width="480" alt="routed layout of release 1.0">

The design is described in `doc/specification.rst` (the block), `doc/interface.rst` (ports, pin order
and outcomes where requests meet), `doc/integration.rst` (clocks, resets, power and the hand-off
views) and `doc/design_review.rst` (the review of the plan and what covers each finding). Run records
are in `runs/`, the tools and the steps that each one runs in `tools/README.rst`.

## Release 1.0

Release 1.0 is commit `0dd3f53`. Its whole sign-off run with the release bars, from a clean checkout, printed
SIGNOFF PASS, and the project's own checks passed on the same layout (`runs/signoff_release.rst`).
The design is signed off at release 1.0.

## Targets and results

Figures come from the release run (`runs/signoff_release.rst`) unless the source says *own*: those
come from the project's check scripts that `make signoff` ran on the same layout, or from `make
handoff` on it. SS is 0.63 V 100 C, FF 0.77 V 0 C. Figures through the SRAMs rest on their
typical-only views and are estimates.

| target (specification) | measured | source |
|---|---|---|
| clk_core 709 ps (1.41 GHz) at SS, setup | +44.7 ps worst slack, func SS | sign-off |
| clk_cfg 1,418 ps, clk_lnk 800 ps, scan shift 10 ns | met in both modes; shift +8,552 ps at SS | sign-off |
| hold at SS and FF | +19.3 ps SS, +6.7 ps FF (func), +6.9 ps FF (shift) | sign-off |
| uncertainty 3% setup and 8 ps hold; 5% OCV, 10% on the SRAMs | set in `constraints/` and accepted | sign-off |
| port budgets 320, 285, 355 and 780 ps | met; port registers within 4.8 ps of their mean arrival | sign-off |
| insertion at most 380 ps (clk_core, clk_lnk) and 450 ps (clk_cfg) | latest 352.9, 248.1 and 420.4 ps at SS | own |
| skew at most 60 ps on clk_lnk and clk_cfg | 6.1 and 9.0 ps at SS | own |
| scheduled offsets within +/-100 ps, per SRAM and loop register | SRAMs 76.9 to 88.6 ps early at SS and 50.5 to 54.8 ps at FF, divider 83.1 and 49.0 ps; no offset on the tracker loop (worst loop setup +82.9 ps at SS) | own, `make handoff` skew table |
| hold buffers under 7% of cell area | 2.05%, none on an SRAM input | own |
| SLVT at most 32% of instances | 9.55% | own |
| 2:1 outline at 62% utilization, die at most 37,800 um2 | die 274.86 x 137.43 um (37,774 um2), 61.6% | sign-off |
| wide interfaces north in the neighbours' order, clk_lnk by the flits, clk_core and AXI south | 622 north and 144 south pins on M5 in the generated order | own |
| M1 to M7 signal, M8 and M9 power | no signal wire above M7 | sign-off |
| static IR drop within 2% per rail, SRAMs at 1.8 mW | 1.48% (10.4 mV) on the worse rail, with each SRAM taken at 9.5 mW | sign-off |
| DRC as a stock block, LVS | no marker beyond the stock blocks' rules, no router marker; LVS passes | sign-off |
| one request per core cycle (at least 1,000 per 1,000 cycles) | 1,000 in the workload run, 1,000 from one vault | sign-off |
| one flit per core cycle taken in (at least 1,000 per 1,000 cycles) | 1,000 with clk_lnk at the clk_core period | sign-off |
| about 82,000 cells, `TRACKER_DEPTH` 6 to 20 | 88,911 synthesized cells at depth 6 | sign-off, `runs/first_synthesis.rst` |
| testbench coverage and mutants | 98.8% lines, 98.0% branches; 93.3% and 95.0% of mutants caught, the three survivors shown to change no output (`runs/mutant_survivors.rst`) | sign-off |
| equivalence of the final netlist with the RTL | proved by the equivalence checker in the landing run | own, `tools/equivalence.rst` |

## Status

Closed at release 1.0:

- Sign-off: the release run passed every check and the three goals (requests and input flits per
  1,000 cycles, die area); `signoff/pending` is empty. The first run to pass was
  `runs/signoff_locked_goals.rst`, on the earlier clock tree.
- Clock tree: the SRAM and divider chains start at the trunk of the register tree, so the common
  clock path is credited on the SRAM paths and no hold buffer sits on an SRAM input
  (`runs/clock_tree.rst`). The divider is listed 85 ps early.
- Routing: the ECO stage mends the router's remaining markers by rerouting the nets that they name
  (`runs/route_repair.rst`).
- Equivalence: the equivalence checker of `tools/` proves the synthesized and the final netlist equal
  to the RTL, and the landing run proves the final one (`tools/equivalence.rst`).
- Landing checks: coverage is among them, and they run in three lanes beside the flow.

Open, and not judged by the sign-off command:

- The neighbours' port lists in `flow/neighbours/` were written for this project from the interface
  specification, since no released list exists. The pin order must be confirmed against the real
  link layer and vault switch, and the layout rebuilt if it changes.
- The SRAMs have typical-only views, so every figure through them (SRAM paths, the skew schedule's
  offsets, the SRAMs' power and drop) is an estimate.
- Hold at FF is +6.7 ps, with the 8 ps of hold uncertainty already counted. The chip's flat timing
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
landing run's gate on the routed design, and the hand-off checks. Each is seen to fail on a bad
input (`make check-bad-inputs`, `make gate-bad-input`, `make handoff-bad-input`).

## Hand-off

`make handoff` builds these views of the released layout into `build/handoff`, with an index of the
files and their corners. `doc/integration.rst` describes each.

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

The same target times the block from these views at both corners and in both modes and compares
the slack with the sign-off run's. On the release layout every worst slack agreed within 0.1 ps,
the skew table held all 27 scheduled rows within 100 ps and the pin order matched; `make
handoff-bad-input` showed each of these checks failing on a damaged view. `make handoff` took 26
minutes.

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the landing checks, in three lanes: the sign-off command's `lock,design,bench,mutants,coverage` beside the flow; the flow at full size through detailed routing and its ECO, with the gate on its result; `--early` on the placed DEF and the floorplan and scan check beside routing; the own checks and the gate on their bad inputs, and the equivalence checker's proof of the final netlist against the RTL, once the flow is done. The last line counts passes and failures |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run and the own checks (`make checks`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars |
| `make handoff`, `make handoff-bad-input` | the hand-off views and their checks, then the checks on damaged views |
| `make sim-verilator`, `make sim` | the testbench runs in Verilator and, in four states, in the simulator |
| `make model` | the two ordering-protocol models (outside CI; needs the Debian package rumur) |

The test command is `make ci`, run by `.ci/run`. It took 1,748 s on a clean clone of commit `6010364`
on 15 cores with nothing else running. Stages keep a stamp of their inputs' content and run
again only when it changes; `build/` may be a link to a cache folder.

The project needs these installed tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenSTA, Verilator, Yosys and Python 3.
