# setup and hold of the spare flops' scan paths at one mode and corner: into each spare flop's SI and out
# of its clock pin; a timer that passes no rising edge through a gate with its enable tied high leaves
# these paths unchecked, so the report stops where any of them has no check
# env: TIMING_DB, TIMING_SDC, TIMING_LIB_FILES, PLATFORM_DIR, TIMING_PARASITICS, SPARE_TIMING_REPORT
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
  set spef [file rootname $::env(TIMING_DB)].spef
  write_spef $spef
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] spare_cells.tcl]

set flops {}
dict for {cluster cells} [spare_clusters [ord::get_db_block]] {
  foreach inst $cells {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend flops [spare_name [$inst getName]]
    }
  }
}
if {![llength $flops]} {
  error "the design holds no spare flop"
}

set report [open $::env(SPARE_TIMING_REPORT) w]
puts $report [format "%-6s %-10s %6s %10s  %s" check path flops worst_ps "worst path"]
set unchecked {}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach {kind option pin} {into -to SI from -from CLK} {
    set worst ""
    foreach flop $flops {
      set path [lindex [find_timing_paths -path_delay $side $option [get_pins $flop/$pin]] 0]
      if {$path eq ""} {
        lappend unchecked "$check $kind $flop"
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
      }
    }
    if {$worst ne ""} {
      puts $report [format "%-6s %-10s %6d %10.1f  %s" $check "$kind spare" [llength $flops] {*}$worst]
    }
  }
}
close $report
if {[llength $unchecked]} {
  error "[llength $unchecked] spare flop paths have no check, [lindex $unchecked 0] first"
}
