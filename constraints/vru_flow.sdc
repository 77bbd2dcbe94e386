set core_period 709
set lnk_period 800
set cfg_divide 2
set core_setup_uncertainty 21.3
set cfg_setup_uncertainty 42.6
set lnk_setup_uncertainty 24.0
set scan_state ""
source [file join [file dirname [info script]] vru.sdc]

# scan input hold with margin
# Sign-off counts each corner's port budgets from the register nearest that corner's mean arrival, and on
# release 2.0 the flow's reference sat up to 2.8 ps (clk_core) and 0.8 ps (clk_lnk) later than it at FF.
# With 2 ps for the flow's own extraction, hold is repaired against 5 and 3 ps less input delay than
# sign-off gives; scripts/port_reference.py measures the spread again on a sign-off run.
set_input_delay {*}$core_clock -min -5 $core_scan_in
set_input_delay {*}$lnk_clock -min -3 [get_ports {scan_in[15]}]
# A chain that starts on a flop of the configuration block starts on clk_cfg behind the divider. On release
# 2.3's first layout sign-off read hold on such chain heads at -4.6 ps at FF, where the flow's own extraction had
# read at least +2.5 ps after its repair. Which chains start there follows the placement, so every clk_core
# scan input is repaired against 20 ps less input delay.
set_input_delay {*}$core_clock -min -20 $core_scan_in
