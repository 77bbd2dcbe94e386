include = "signoff/vru.limits.toml"
name = "vru_eco2"
design = "eco/vru_eco2.json"
patience = 3

[files]
synth = "build/eco2/synth/1_2_yosys.v"
def = "build/flow/orfs/results/asap7/vru/eco2/6_final.def"
gds = "build/flow/orfs/results/asap7/vru/eco2/6_final.gds"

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

# ECO 2 starts from release 1.1's final layout. The gates that the ECO stage removes, because the changed
# registers no longer read them, are the only start cells that do not stay in place; they are the
# "removed" lines of the stage's report (eco2_changes.txt).
[frozen]
start = "build/flow/orfs/results/asap7/vru/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_155087_", "_155088_", "_155089_", "_155090_", "_155131_", "_155132_",
  "_155133_", "_155134_", "_155135_", "_155136_", "_155137_", "_155138_",
  "_155139_", "_155140_", "_155141_", "_155142_", "_155143_", "_155144_",
  "_155145_", "_155146_", "_155147_", "_155148_", "_155149_", "_155150_",
]
reason = "ECO 2 replaces the fan-in cones of the descriptor's chunk slots 1 to 3; the 24 excepted cells are the old cones' gates, which nothing reads after the change"

# the ECO's own targets: the new cones hold 25 cells, with a tenth more for repair buffers; no start cell
# is moved or resized; the router may touch 1.5 times the 103 nets whose pins change
[[goal]]
figure = "cells_added"
max = 28

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 155
