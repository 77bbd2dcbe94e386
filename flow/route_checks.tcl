# timing and legality of a routed DEF at one corner, read by the landing gate
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(GATE_CORNER)

foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_*.lib*] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_def $::env(GATE_DEF)

# A spare cluster's gate has its enable on a tie cell, and this timer then passes no edge through it,
# which leaves the spare flops' scan successors unconstrained. The enable is cut in this session only.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^gen_spare_.*u_icg$} [string map {\\ {}} [$inst getName]]]} {
    [$inst findITerm ENA] disconnect
  }
}

# the platform gives the power layers no resistance, which stops the grid check
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# parasitics from the routed wires; they reach the timer through a SPEF, and before the constraints,
# whose port delays count from the registers' mean clock arrival as the wires give it
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $::env(GATE_OUT) $::env(GATE_NAME).spef]
write_spef $spef
read_spef $spef

# the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]

puts "gate: check_setup"
check_setup -verbose
puts "gate: end check_setup"

puts "gate: worst_setup_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "gate: worst_hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "gate: tns_setup_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

puts "gate: check_placement"
check_placement -verbose
puts "gate: end check_placement"

foreach net {VDD VSS} {
  puts "gate: check_power_grid $net"
  check_power_grid -net $net
  puts "gate: end check_power_grid $net"
}
puts "gate: done"
