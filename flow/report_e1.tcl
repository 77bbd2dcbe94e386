# the E1 loop at one corner: the worst path into the tracker's registers from any register and from the queue SRAMs
# env: TIMING_DB, TIMING_SDC, TIMING_LIB_FILES, PLATFORM_DIR, TIMING_PARASITICS, TIMING_PROPAGATED, E1_REPORT
foreach lib $::env(TIMING_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics $::env(TIMING_PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(TIMING_DB)]_e1.spef
  write_spef $spef
  read_spef $spef
}
set ::clock_tree_built $::env(TIMING_PROPAGATED)
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set tracker [get_cells -hierarchical u_tracker* -filter "is_sequential"]
set queue_rams [get_cells -hierarchical *gen_queue* -filter "ref_name == fakeregfile_64x64"]
set flops [get_cells [all_registers -edge_triggered] -filter "ref_name !~ fakeregfile_*"]
set report [open $::env(E1_REPORT) w]
foreach {name from} [list registers [get_pins -of_objects $flops -filter "direction == output"] queue_srams $queue_rams] {
  set path [lindex [find_timing_paths -from $from -to $tracker -group_path_count 1] 0]
  if {$path eq ""} {
    close $report
    utl::error FLW 961 "no E1 path from the $name in $::env(TIMING_DB)"
  }
  set line [format "E1 from %-12s %7.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $report $line
  puts $line
}
close $report
