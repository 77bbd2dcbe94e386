# the mode files set the periods, the clk_cfg divide and the scan state before they read this file

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_lnk -period $lnk_period [get_ports clk_lnk]

set clk_mux [get_cells -hierarchical *u_clk_mux]
# clk_cfg is defined on the output of the divider's clock mux, never on the divider flop, so that
# the same definition serves the divided clock in func and the bypass in shift
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by $cfg_divide \
  [get_pins -of_objects $clk_mux -filter "direction == output"]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $cfg_setup_uncertainty [get_clocks clk_cfg]
set_clock_uncertainty -setup $lnk_setup_uncertainty [get_clocks clk_lnk]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition 60 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take twice the derate of the kit cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# scan state of the mode
if {$scan_state eq ""} {
  # scan_mode changes only while the clocks are stopped, so the divider's mux needs no clock gating
  # check on it; only the flow's own mode, where scan_mode is free, would infer one
  set_disable_inferred_clock_gating $clk_mux
} else {
  # func holds scan_mode and scan_en at 0 (divider drives clk_cfg, flops capture D); shift holds both at 1
  # (clk_core bypasses the divider, flops shift, clock gates open through their test enable)
  set_case_analysis $scan_state [get_ports {scan_mode scan_en}]
}

# port environment
# the hand-off timing views leave the drivers to the integrator, whose own drivers replace these
if {![info exists ::vru_views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# flits from the link layer
set lnk_clock [at_mean_arrival clk_lnk]
set flit_ports [get_ports {lnk_valid lnk_sop lnk_eop lnk_data[*]}]
set_input_delay {*}$lnk_clock -max 320 $flit_ports
set_input_delay {*}$lnk_clock -min 0 $flit_ports

# tokens, requests and phase to the link layer, the switch and the configuration master
set core_clock [at_mean_arrival clk_core]
set_output_delay {*}$core_clock -max 285 [get_ports {tok_count[*]}]
set_output_delay {*}$core_clock -max 355 [get_ports {req_* cfg_phase}]
set_output_delay {*}$core_clock -min 0 [get_ports {tok_count[*] req_* cfg_phase}]

# credits and atomic line returns from the switch
set_input_delay {*}$core_clock -max 355 [get_ports {crd_* amo_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {crd_* amo_*}]

# axi4-lite on clk_cfg
set cfg_clock [at_mean_arrival clk_cfg]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$cfg_clock -max 780 $axi_inputs
set_input_delay {*}$cfg_clock -min 0 $axi_inputs
set_output_delay {*}$cfg_clock -max 780 $axi_outputs
set_output_delay {*}$cfg_clock -min 0 $axi_outputs

# scan ports
# The test access drives scan_en and scan_mode from registers at the pins, so they arrive with the
# edge. Chain 15 holds the clk_lnk flops and is timed on clk_lnk, the other chains on clk_core.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] \
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 355 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 355 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$lnk_clock -max 355 [get_ports {scan_in[15]}]
set_input_delay {*}$lnk_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$lnk_clock -max 355 [get_ports {scan_out[15]}]
set_output_delay {*}$lnk_clock -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core_clock 0 [get_ports {scan_en scan_mode}]

# asynchronous resets
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_lnk_n}]
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
set_input_delay -clock clk_lnk 0 [get_ports rst_lnk_n]
# each reset meets a two-flop synchronizer in every domain that it resets, so only a bound of one
# clk_core period, the shortest of the three, applies, from the pin and without the latency of the
# synchronizer's clock; the resets' input delays therefore count from the clock source, not from the
# registers' mean arrival
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# the synchronizers' first stage may go metastable, so the resets have no hold check
set_false_path -hold -from $reset_ports

# clk_lnk crossings
# The link FIFO is the only crossing between clk_lnk and clk_core. A Gray pointer keeps its one-bit step
# only while every bit of a step arrives before the next step is launched, so a pointer is bounded by
# its source's period, without clock latency. The entries are read behind the pointer's two-flop
# synchronizer, so one destination period bounds them. Both directions take the shorter period.
set crossing_bound [expr {min($core_period, $lnk_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_lnk] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lnk]
# the two clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk_lnk] -to [get_clocks clk_core]
# nor in the other direction
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lnk]
