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

<img src="runs/release_2_0.jpg" width="480" alt="routed layout of release 2.0">

The design is described in `doc/specification.rst` (the block), `doc/interface.rst` (ports, pin order
and outcomes where requests meet), `doc/integration.rst` (clocks, resets, power and the hand-off
views) and `doc/design_review.rst` (the review of the plan and what covers each finding). Run records
are in `runs/`, the tools and the steps that each one runs in `tools/README.rst`.

## Releases

Releases are named by commit; the repository carries no tags.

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
own check passed (`runs/signoff_release_2_0.rst`). The design is signed off at release 2.0.

Earlier releases are rebuilt from their own commits; the ECO stages and configurations that made
releases 1.1 and 1.2 left the head with the fold.

| release | commit | what it is | rebuild |
|---|---|---|---|
| 1.2 | `1569104` | ECO 2 on release 1.1's layout: a queue-full drop frees exactly the chunks its write took (`runs/eco2.rst`, `runs/signoff_release_1_2.rst`) | `git checkout 1569104 && make signoff SIGNOFF_ARGS=--release` (all three layouts and their runs); `make handoff` for its views |
| 1.1 | `f257345` | ECO 1 on release 1.0's layout: `VAULT_MAP` byte writes, ID revision 2 (`runs/eco1.rst`, `runs/signoff_release_1_1.rst`) | `git checkout f257345 && make signoff SIGNOFF_ARGS=--release` (releases 1.0 and 1.1); `make handoff` for its views |
| 1.0 | `0dd3f53` | the first release (`runs/signoff_release.rst`) | `git checkout 0dd3f53 && make signoff SIGNOFF_ARGS=--release`; `make handoff` for its views |

## Targets and results

Figures are release 2.0's, from its release run (`runs/signoff_release_2_0.rst`) and the whole sign-off
run with `--record` on the same layout (`runs/signoff.csv`), unless the
source says *own*: those come from the project's check scripts on the same layout, or from `make
handoff` on it. Release 1.2's figure from its release run follows in brackets where it differs. SS
is 0.63 V 100 C, FF 0.77 V 0 C. Figures through the SRAMs, the power among them, rest on their
typical-only views and are estimates.

| target (specification) | measured | source |
|---|---|---|
| power at the testbench's workload, at most 150 mW | 109.6 mW (303.5 mW), of which 46.8 mW is the specified 1.8 mW per SRAM; by class in `runs/power.rst` | sign-off |
| clk_core 709 ps (1.41 GHz) at SS, setup | +1.1 ps worst slack, func SS, on `scan_in[2]` into a chain head's scan input, which carries no data in func; +87.9 ps at the outputs (+29.0 ps) | sign-off |
| clk_cfg 1,418 ps, clk_lnk 800 ps, scan shift 10 ns | met in both modes; shift +8,560 ps at SS | sign-off |
| hold at SS and FF | +21.8 ps SS, +7.9 ps FF (+19.3, +6.5), func and shift alike, on scan-chain neighbours | sign-off |
| uncertainty 3% setup and 8 ps hold; 5% OCV, 10% on the SRAMs | set in `constraints/` and accepted | sign-off |
| port budgets 320, 285, 355 and 780 ps | met; port registers within 6.3 ps of their mean arrival | sign-off |
| insertion at most 380 ps (clk_core, clk_lnk) and 450 ps (clk_cfg) | latest 351.3, 272.3 and 415.2 ps at SS (352.9, 248.1, 421.0) | own |
| skew at most 60 ps on clk_lnk and clk_cfg | 12.7 and 8.4 ps at SS (6.1, 9.1) | own |
| scheduled offsets within +/-100 ps, per SRAM and loop register | every SRAM's macro pins, behind its gates, at -91.6 to -80.8 ps from the balanced tree at SS and -55.6 to -51.8 ps at FF, listed -85 ps; no offset on the tracker loop | own |
| SRAM clock pins within the macro's 227 ps transition | 44.6 to 46.4 ps at SS through the ICGx5 gates | own, flow's clock report |
| hold buffers under 7% of cell area, none on an SRAM input | 2.25% (2.05%), none on an SRAM pin | own |
| SLVT at most 32% of instances | 6.88% (9.55%) | own |
| 2:1 outline at 62% utilization, die at most 37,800 um2 | die 274.86 x 137.43 um (37,774 um2), 61.10% of the core (61.2%) | sign-off, own |
| wide interfaces north in the neighbours' order, clk_lnk by the flits, clk_core and AXI south | 622 north and 144 south pins on M5 in the generated order, as in release 1.2 | own |
| M1 to M7 signal, M8 and M9 power | no signal wire above M7 | sign-off |
| static IR drop within 2% per rail, SRAMs at 1.8 mW | 0.43% (3.0 mV) on the worse rail (1.48%) | sign-off |
| DRC as a stock block, LVS | no marker beyond the stock blocks' rules, no router marker; LVS passes | sign-off |
| one request per core cycle (at least 1,000 per 1,000 cycles) | 1,000 in the workload run, 1,000 from one vault | sign-off |
| one flit per core cycle taken in (at least 1,000 per 1,000 cycles) | 1,000 with clk_lnk at the clk_core period | sign-off |
| about 82,000 cells, `TRACKER_DEPTH` 6 to 20 | 89,039 synthesized cells at depth 6 (89,190) | sign-off |
| testbench coverage and mutants | 99.6% lines, 99.0% branches; 93.3% of mutants and 95.0% of control mutants caught in the release run; draws with seeds 2 to 6 at 86.7 to 96.7% of all and 90 to 100% of control mutants (`runs/mutants_2_0.rst`) | sign-off |
| equivalence of the final netlist with the RTL | proved, in the landing run and in the release run; release 1.2's final netlist proved equal to the folded RTL | own, `tools/equivalence.rst` |

## Status

Closed at release 2.0:

- SRAM clock gating (review rows G1 and G3): 52 gates of ICGx5_ASAP7_75t_SL drive the macro clock
  pins at 44.6 to 46.4 ps of transition at SS, every gate's enable meets setup and hold at SS and FF
  with at least 70 ps to spare, and each gate takes its macro's own enable, so no superset is used.
  Power at the workload fell from 303.5 to 109.6 mW (`runs/power.rst`). The skew schedule was
  derived again with the gates in place; its offsets and the insertion stay within their targets,
  and the gate's delay took the place of chain stages rather than raising the tree
  (`runs/release_2_0.rst`).
- The gate checks (row G4): each SRAM port's check stops a simulation when an access meets a closed
  gate or the gate opens with no access. Each of the four cases (read or write, open or closed) is
  seen to stop every testbench run on a fault patch of its own (`tests/faults/`, run by the sign-off
  command's fault check).
- No gate on any bank that loads on the E1 grant (row G2). The E1 paths read worse than release 1.2's
  at placement and meet timing after the tree and on the routed layout (`runs/release_2_0.rst`).
- Scan: the SRAM gates take `scan_mode` and are open in test, which the scan shift simulation
  checks by counting every macro clock edge through all 16 chains; the floorplan check holds scan
  insertion to it.
- ECO 1 and ECO 2 are folded into the RTL, model and testbench, which equals the locked copy; the
  equivalence checker proved release 1.2's final netlist equal to the folded RTL.
- The interface specification states the round robin's direction across vaults, and the
  specification states to the core cycle when the configuration port applies an access and when the
  block leaves reset relative to clk_cfg's phase. Release 2.0's worst hold paths at FF are reported
  with what sets them (`runs/release_2_0.rst`).

Closed at earlier releases, and unchanged: the parser defect and ECO 2 (`runs/eco2.rst`), ECO 1
(`runs/eco1.rst`), the SRAM and divider clock chains from the trunk of the register tree
(`runs/clock_tree.rst`), the router-marker repair (`runs/route_repair.rst`).

Open, and not judged by the sign-off command:

- No register bank is gated. The qualifying banks (head prefetch places, enqueue staging, atomic
  contexts) would save an estimated 13.6 mW, but with the outline kept their missing load-enable
  multiplexers took the routed utilization to 58.94%, below the 62% target's band.
- Setup at SS is met by +1.1 ps on the scan inputs into the heads of the chains, paths that carry
  no data in func. The flow's 25 ps hold margin on the scan inputs put their buffers there. The
  flow's own analysis of the final layout puts the worst register-to-register path at +21.4 ps;
  sign-off's report lists only the worst paths, which are these.
- The placed E1 paths read 27 ps (from registers) and 77 ps (from the queue SRAMs) worse than
  release 1.2's, through slower cells of the same paths; the cause in synthesis and placement was not
  traced.
- Two mutant survivors of release 1.2's draws still have neither a test nor a proof: the clock
  divider's phase held low and `core_hold` stuck at 0. The specification now states the timing that
  they move, but the testbench is fixed for this release. The gating survivors of release 2.0's
  draws change only power or timing and are listed with their reasons in `runs/mutants_2_0.rst`;
  the draws mutate a model without the gate checks, so they cannot exercise them.
- Release 1.2's move of hold at FF from +6.6 to +6.5 ps was not traced; release 2.0's layout is new.
- The neighbours' port lists in `flow/neighbours/` were written for this project from the interface
  specification, since no released list exists. The pin order must be confirmed against the real
  link layer and vault switch, and the layout rebuilt if it changes.
- The SRAMs have typical-only views, so every figure through them (SRAM paths, the skew schedule's
  offsets, the SRAMs' power and drop, the gates' savings) is an estimate.
- Hold at FF is +7.9 ps, with the 8 ps of hold uncertainty already counted. The chip's flat timing
  should check hold inside the block again.
- The resolved hand-off constraints credit each output with its whole clock path, so a single output
  path can read slightly better there than in sign-off.

Known design limits, described in the specification: a vault's multi-request writes leave at most
one request every three core cycles (reads and all vaults together reach one per cycle); a packet
cut by `rst_lnk_n` returns its tokens only when the link's next flit arrives.

The project's own scripts cover what the sign-off command does not measure: insertion delay, skew
and the offset table (`scripts/clock_tree.tcl`), the hold-buffer share and the SRAM pins behind hold
buffers, the Vt mix, the floorplan and scan targets, a scan shift simulation through all 16 chains
with the SRAM clock edges counted, a four-state reset simulation, the landing run's gate on the
routed design, the ECO scripts' cone search, the power tables (`scripts/power_table.py`) and the
hand-off checks. Each is seen to fail on a bad input (`make check-bad-inputs`, `make
gate-bad-input`, `make eco-bad-input`, `make handoff-bad-input`; the power tables' in
`runs/power.rst`).

## Hand-off

`make handoff` builds these views of release 2.0 into `build/handoff`, with an index that names the
release and lists the files and their corners. The layout is new, so every view must be taken
again. The views of releases 1.2, 1.1 and 1.0 are built by `make handoff` at their own commits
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

The same target times the block from these views at both corners and in both modes, compares the
slack with the sign-off run's, and checks that the abstract obstructs the whole block on every layer
from M1 to M8. In the working tree at the release commit's layout, every worst slack read from the
views equalled sign-off's within 0.1 ps (setup +1.1 ps at SS, hold +7.9 ps at FF, in func and in
shift), the skew table held all 27 scheduled rows within 100 ps of the balanced tree at SS and FF,
the pin order matched and the abstract covered M1 to M8; `make handoff` took 1,622 s beside mutant
draws. `make handoff-bad-input` then showed each of these checks failing on a damaged view (76 s),
the abstract's on a copy of the built LEF without its M3 obstructions.

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the landing checks, in lanes: the sign-off command's `lock,design,bench,mutants,coverage` on the RTL from the start; the flow at full size through detailed routing and its timing ECO; `--early` on the placed DEF and the floorplan and scan check beside routing; once the flow is done, the gate on its result, the own checks' bad inputs and the gate's, the ECO scripts' cone search on its bad input, and the equivalence checker's proof of the final netlist against the RTL. The last line counts passes and failures |
| `make signoff` | every stage from a clean checkout to GDS, the proof of the final netlist, the whole sign-off run (`signoff/vru.toml`) and the own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars |
| `make handoff`, `make handoff-bad-input` | the hand-off views of release 2.0 and their checks, then the checks on damaged views |
| `make equiv-release RELEASE_NETLIST=... RELEASE_STAGES=...` | the equivalence checker on a final netlist built elsewhere, such as an earlier release's, against the head RTL |
| `make cases` | the testbench's generated cases, written again by the reference model's generator |
| `make sim-verilator`, `make sim` | the testbench runs in Verilator and, in four states, in the simulator |
| `make model` | the two ordering-protocol models (outside CI; needs the Debian package rumur) |

The test command is `make ci`, run by `.ci/run`. On a clean clone of commit `17422a7`, with nothing
else running on the 15 cores, `.ci/run` passed 10 of 10 in 669 s (11 minutes). Two chains of
nearly equal length set it: the function checks of the RTL (`lock,design,bench,mutants,coverage`,
665 s, the longer), and placement (59 s), the flow to its final database (290 s) and the gate on
the routed design (309 s). The other checks run beside them. Stages keep a stamp of their
inputs' content and run again only when it changes; `build/` may be a link to a cache folder. The ECO
scripts (`flow/functional_eco.tcl`, `flow/eco_cones.py`, `tools/eco.mk`, `scripts/eco.mk`) stay for a
later ECO on release 2.0; the head declares none.

The project needs these installed tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenSTA, Verilator, Yosys, Python 3,
the Z3 solver (the ECO scripts' cone search), patch and rsync.
