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

<img src="runs/signoff_grid.jpg" width="480" alt="routed layout">

The design is described in `doc/specification.rst` (the block), `doc/interface.rst` (ports, pin order
and outcomes where requests meet), `doc/integration.rst` (clocks, resets, hand-off views) and
`doc/design_review.rst` (the review of the plan and what covers each finding). Run records are in
`runs/`, the tools and the steps each one runs in `tools/README.rst`.

## Targets and results

Figures come from the whole sign-off run on the final layout (`runs/signoff_final.rst`, layout of
this commit's flow from a clean checkout) unless the source says *own*: those come from the
project's check scripts and the flow's own reports on the layout of `runs/power_grid.rst`, a build
of the same RTL and grid scripts. SS is 0.63 V 100 C, FF 0.77 V 25 C.

| target (specification) | measured | source |
|---|---|---|
| clk_core 709 ps (1.41 GHz) at SS, setup | +17.4 ps worst slack, func SS | sign-off |
| clk_cfg 1,418 ps, clk_lnk 800 ps, scan shift 10 ns | met in both modes; shift +8,564 ps | sign-off |
| hold at SS and FF | +20.0 ps SS, +7.5 ps FF (func and shift) | sign-off |
| uncertainty 3% setup and 8 ps hold; 5% OCV, 10% on the SRAMs | set in `constraints/` and accepted | sign-off |
| port budgets 320, 285, 355 and 780 ps | met; port registers within 5.3 ps of their mean arrival | sign-off |
| insertion at most 380 ps (clk_core, clk_lnk) and 450 ps (clk_cfg) | 342, 247 and 405 ps mean arrival at SS | sign-off |
| skew at most 60 ps on clk_lnk and clk_cfg | 8 and 9 ps at SS | own |
| scheduled offsets within +/-100 ps, per SRAM group and the divider | SRAM groups 73 to 87 ps early, divider 90.5 ps early at SS (`flow/skew_schedule.csv`) | own |
| hold buffers under 7% of cell area | 2.4% | own |
| SLVT at most 32% of instances | 7.5% | own |
| 2:1 outline at 62% utilization | die 274.86 x 137.43 um, 61.6% | sign-off |
| wide interfaces north in the neighbours' order, clk_lnk by the flits, clk_core and AXI south | 622 north and 144 south pins in the generated order | own |
| M1 to M7 signal, M8 and M9 power | no signal wire above M7 | sign-off |
| static IR drop within 2% per rail, SRAMs at 1.8 mW | 1.48% on the worse rail, with each SRAM taken at 9.5 mW | sign-off |
| DRC as a stock block, LVS | no marker beyond the stock blocks' rules; LVS passes | sign-off |
| one request per core cycle (at least 1,000 per 1,000 cycles) | 1,000 in the workload run, 1,000 from one vault | sign-off |
| about 82,000 cells, `TRACKER_DEPTH` 6 to 20 | 88,911 synthesized cells at depth 6 | sign-off, `runs/first_synthesis.rst` |
| testbench coverage and mutants | 98.8% lines, 98.0% branches; 93% and 90% of mutants caught | sign-off |

## Status

The design is **not signed off**. The whole sign-off run on the final layout (`runs/signoff_final.rst`)
passed 28 checks and failed only the pending row that it made obsolete by writing the record; the
row is removed, but no run has printed SIGNOFF PASS since. The earlier whole run
(`runs/signoff_first.rst`) failed the static drop and two via rules of the first power grid, which
the rebuilt grid cleared (`runs/power_grid.rst`, `runs/signoff_grid.rst`). `signoff/pending` lists
what stays open.

The block is one flat level, so the sign-off timing is already the flat timing of the whole design;
no hierarchy is timed apart.

Equivalence: the equivalence checker of `tools/` ended without an answer on the final and the
synthesized netlists against the RTL in every mode tried, so the landing run proves the final
netlist with the sign-off command's own `equiv` and `rtl` checks (both passed in the whole run);
`signoff/pending` keeps the miss as `equivalence_final`.

The RTL was frozen at commit `00d6731` (Register the parser's drop frees ahead of the free list),
after the first routed runs; later RTL changes need a reason from a report, a review or a failing
test. The project's own scripts cover what the sign-off command does not measure: insertion delay,
skew and the offset table (`scripts/clock_tree.tcl`), the hold-buffer share, the Vt mix, the
floorplan and scan targets, a scan shift simulation through all 16 chains and a four-state reset
simulation; each is seen to fail on a bad input by `make check-bad-inputs`.

Known limits: a vault's multi-request writes leave at most one request every three core cycles
(reads and all vaults together reach one per cycle); a packet cut by `rst_lnk_n` returns its tokens
only when the link's next flit arrives. Both are described in the specification.

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the landing checks: the sign-off command's `lock,design,bench,mutants`, the flow at full size through detailed routing with the gate on its result, the gate's own bad input, `--early` on the placed DEF, the floorplan and scan check on the placed DEF, the own checks on their bad inputs, equivalence of the final netlist with the RTL; the last line counts passes and failures |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run and the own checks (`make checks`) |
| `make handoff` | GDS, LEF, Liberty (slow and fast), netlist, SPEF, SDC, pin order and skew schedule in `build/handoff` |
| `make sim-verilator`, `make sim` | the testbench runs in Verilator and, in four states, in the simulator |
| `make model` | the two ordering-protocol models (outside CI; needs the Debian package rumur) |

The test command is `make ci`, run by `.ci/run`. Stages keep a stamp of their inputs' content and run
again only when it changes; `build/` may be a link to a cache folder.

The project needs these installed tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys and Python 3.
