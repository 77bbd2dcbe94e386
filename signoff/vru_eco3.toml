include = "signoff/vru.limits.toml"
name = "vru_eco3"
design = "eco/vru_eco3.json"
patience = 3

[files]
synth = "build/eco3/synth/1_2_yosys.v"
def = "build/flow/orfs/results/asap7/vru/eco3/6_final.def"
gds = "build/flow/orfs/results/asap7/vru/eco3/6_final.gds"

# release 2.1's goals: power at the workload with the SRAM clocks and the register banks gated, and the
# derived outline, 270.54 x 135.27 um
[[goal]]
figure = "power_mw"
max = 100

[[goal]]
figure = "die_area_um2"
max = 36596

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/vru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vru_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lnk_n", "rst_cfg_n"]
modes = ["func"]
gated_by = ["u_clk_div.cfg_hold"]
reason = "asynchronous reset inputs, each sampled by a two-flop synchronizer in every domain that uses it; the clk_cfg synchronizers also see the divider's restart hold, a clk_core register that changes only between clk_cfg edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.write_gray", "u_link_fifo.read_gray"]
reason = "Gray-coded pointers of the link FIFO, one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.gen_entry[*].word"]
reason = "link FIFO words, read only behind the synchronized write pointer"

# budgets for the ports that a mode keeps timed although the specification gives them only in the
# other mode: the scan ports in func (the chains' ends toggle with the functional flops) and the
# functional ports in shift (the constraints are shared by both modes); each is the figure of its
# interface or, for scan, of the other clk_core ports
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "lnk_*"
modes = ["shift"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "tok_*"
modes = ["shift"]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "req_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "cfg_phase"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "crd_*"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "amo_*"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.780]
output_ns = [0.0, 0.780]

# ECO 3 is made in the metal layers of release 2.1's final layout, rebuilt from the head and held to the
# committed base-layer digest before the change. The SRAM wrappers' gate checks are release 2.1's, and their
# fault patches apply to the head's RTL, not to this patched copy, so no [[fault]] is planted here.
[frozen]
start = "build/flow/orfs/results/asap7/vru/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the change rewires spare cells with signal routing on M1 to M7 and vias V1 to V6 only; V7 and above hold the power grid, whose masks the release keeps"

# the ECO's own targets: no cell added, removed, moved or resized, and at most the 22 nets that the edit
# list touches routed again (the "touched" lines of the ECO stage's report, eco3_changes.txt)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 22
