# timing of one mode at one corner, worst setup and hold by path group
# env: TIMING_DB, TIMING_SDC, TIMING_REPORT, TIMING_LIB_FILES, PLATFORM_DIR, TIMING_PARASITICS (placement,
# global_routing, extracted or a SPEF file), TIMING_PROPAGATED
foreach lib $::env(TIMING_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics $::env(TIMING_PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} elseif {$parasitics eq "extracted"} {
  # extraction reaches the timer through a SPEF
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(TIMING_DB)].spef
  write_spef $spef
  read_spef $spef
} else {
  read_spef $parasitics
}

# after the tree, port budgets count from the registers' mean arrival
set ::clock_tree_built $::env(TIMING_PROPAGATED)
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# path groups follow the request pipeline
set groups {clk_core clk_cfg clk_lnk ports_in ports_out}
set macros [get_cells -quiet -hierarchical * -filter "ref_name =~ fakeregfile_*"]
set buffer_rams [get_cells -quiet -hierarchical *gen_bank* -filter "ref_name == fakeregfile_128x64"]
set queue_rams [get_cells -quiet -hierarchical *gen_queue* -filter "ref_name == fakeregfile_64x64"]
set tracker [get_cells -quiet -hierarchical u_tracker* -filter "is_sequential"]
group_path -name ports_in -from [all_inputs]
group_path -name ports_out -to [all_outputs]
foreach {group direction cells} [list buffer_read -from $buffer_rams queue_read -from $queue_rams \
                                     tracker_e1 -to $tracker sram_inputs -to $macros] {
  if {[llength $cells]} {
    group_path -name $group $direction $cells
    lappend groups $group
  }
}

set report [open $::env(TIMING_REPORT) w]
proc out {text} {
  global report
  puts $text
  puts $report $text
}
out "mode [file rootname [file tail $::env(TIMING_SDC)]], database [file tail $::env(TIMING_DB)], parasitics $parasitics,\
  clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
out [format "%-14s %10s %12s %8s %10s %12s %8s" group setup_ps setup_tns failing hold_ps hold_tns failing]
foreach group $groups {
  set row [list $group]
  foreach side {max min} {
    set worst [find_timing_paths -path_delay $side -path_group $group -group_path_count 1]
    if {![llength $worst]} {
      lappend row - - -
      continue
    }
    set paths [find_timing_paths -path_delay $side -path_group $group -group_path_count 100000 -slack_max 0]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    lappend row [format %.1f [get_property [lindex $worst 0] slack]] [format %.1f $tns] [llength $paths]
  }
  out [format "%-14s %10s %12s %8s %10s %12s %8s" {*}$row]
}
close $report

# the longest paths by endpoint, with their depth in cells, for the RTL
if {[info exists ::env(TIMING_PATHS)]} {
  set stream [open $::env(TIMING_PATHS) w]
  puts $stream [format "%-10s %-6s %-60s %s" slack_ps depth start end]
  foreach path [find_timing_paths -group_path_count 60 -slack_max 0 -sort_by_slack] {
    set depth [expr {([llength [get_property $path points]] - 2) / 2}]
    puts $stream [format "%-10.1f %-6d %-60s %s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $stream
}
report_checks -group_path_count 3 -format end > $::env(TIMING_REPORT).ends
report_checks -group_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(TIMING_REPORT).paths
report_worst_slack -max
report_worst_slack -min
report_tns
