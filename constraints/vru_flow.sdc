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

# tracker loop setup margin
# The E1 loop starts and ends in the tracker, the arbiter and the queue head state that the grant loads, so skew
# cannot shorten it, and every repair of the flow sizes down the cells of paths that meet. Synthesis and the
# repairs therefore time these registers with 40 ps more setup uncertainty than sign-off, the room for one spare
# stage and its detour. The arbiter's credit port registers are left out.
set loop_registers {^(u_tracker\.|u_arbiter\.(gen_vault|above_last)|gen_queue\[\d+\]\.u_queue\.(head_slot|prefetch_count|held|queue_full|index|busy|head_flags|walk_prev)[\[$])}
set loop_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[regexp $loop_registers [get_full_name $pin]]} {
    lappend loop_clock_pins $pin
  }
}
set_clock_uncertainty -setup [expr {$core_setup_uncertainty + 40}] $loop_clock_pins
