set core_period 709
set lnk_period 800
set cfg_divide 2
set core_setup_uncertainty 21.3
set cfg_setup_uncertainty 42.6
set lnk_setup_uncertainty 24.0
set scan_state ""
source [file join [file dirname [info script]] vru.sdc]

# scan input hold with margin
# Sign-off takes one reference register for every corner, and its arrival at FF has sat 14 ps before the
# mean that the flow's one-corner repair counts from. A chain may start on a clk_cfg flop, whose clock comes
# about 40 to 90 ps after clk_core's at FF, so the flow repairs the scan inputs' hold against 25 ps less
# input delay than sign-off gives them.
set_input_delay {*}$core_clock -min -25 $core_scan_in
set_input_delay {*}$lnk_clock -min -25 [get_ports {scan_in[15]}]
