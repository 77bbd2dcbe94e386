kind = "block"
kit = "asap7"

# twice the planned 82,000 synthesized cells, because synthesis settings alone move the count by half
cells = 164000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM taken at 1.8 mW for the static drop
[power]
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeregfile_64x64 = 1.8

# the 1.55 GHz grade: clk_core 645 ps, clk_cfg divided by two; setup uncertainty is 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.645
uncertainty_ns = [0.008, 0.01935]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.290
uncertainty_ns = [0.008, 0.0387]

[[timing.clock]]
name = "clk_lnk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.024]

# scan shift at 100 MHz on every flop
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# flit input from the link layer
[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# token return to the link layer, 285 ps of 709 at 1.41 GHz
[[timing.port]]
name = "tok_*"
modes = ["func"]
output_ns = [0.0, 0.259]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# requests to the vault switch, 355 ps of 709 at 1.41 GHz
[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.0, 0.323]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# credits from the vault switch
[[timing.port]]
name = "crd_*"
modes = ["func"]
input_ns = [0.0, 0.323]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# atomic read return from the vault switch
[[timing.port]]
name = "amo_*"
modes = ["func"]
input_ns = [0.0, 0.323]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# axi4-lite configuration port on clk_cfg, 780 ps of 1,418 at 1.41 GHz
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# clk_cfg phase for the configuration master
[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.323]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# resets and scan ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# throughput: one request per core cycle, from the testbench's workload run
[[goal]]
figure = "bench_req_per_kcycle"
min = 1000

# one flit per core cycle taken in, from the testbench's run with clk_lnk at the clk_core period
[[goal]]
figure = "bench_input_flit_per_kcycle"
min = 1000

# outline of the frozen design: 2:1 at 62% utilization of the routed cells and SRAMs
[[goal]]
figure = "die_area_um2"
max = 37800
