# clock insertion, skew and the scheduled groups' offsets at one corner
# env: TIMING_DB, TIMING_SDC, TIMING_LIB_FILES, PLATFORM_DIR, TIMING_PARASITICS, VRU_SKEW_SCHEDULE, CLOCK_REPORT
foreach lib $::env(TIMING_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics $::env(TIMING_PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  # extraction reaches the timer through a SPEF
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(TIMING_DB)].spef
  write_spef $spef
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] skew_groups.tcl]

proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set report [open $::env(CLOCK_REPORT) w]
proc out {text} {
  global report
  puts $text
  puts $report $text
}

# registers of each clock, macros and the divider aside
set grouped {}
set schedule [read_skew_schedule $::env(VRU_SKEW_SCHEDULE)]
foreach group $schedule {
  foreach iterm [skew_group_pins [lindex $group 1]] {
    dict set grouped "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" 1
  }
}
out [format "%-10s %8s %10s %10s %10s %8s" clock sinks mean_ps min_ps max_ps skew_ps]
foreach clock {clk_core clk_cfg clk_lnk} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro] || [dict exists $grouped [get_full_name $pin]]} {
      continue
    }
    set time [rise_arrival $pin $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set means($clock) $mean
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  out [format "%-10s %8d %10.1f %10.1f %10.1f %8.1f" $clock [llength $times] $mean $low $high [expr {$high - $low}]]
}

out ""
out [format "%-18s %10s %10s %10s" group arrival_ps offset_ps listed_ps]
foreach group $schedule {
  lassign $group name members listed
  set sum 0.0
  set pins [skew_group_pins $members]
  foreach iterm $pins {
    set sum [expr {$sum + [rise_arrival [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"] clk_core]}]
  }
  set arrival [expr {$sum / [llength $pins]}]
  out [format "%-18s %10.1f %+10.1f %+10.1f" $name $arrival [expr {$arrival - $means(clk_core)}] $listed]
}

# SRAM gates: the slew that each drives into its macro pin, and the gating checks of its enable
out ""
out [format "%-52s %10s %10s %10s" gate pin_slew_ps setup_ps hold_ps]
foreach group $schedule {
  foreach iterm [skew_group_pins [lindex $group 1]] {
    set gate [gate_of $iterm]
    if {$gate eq ""} {
      continue
    }
    set name [string map {\\ {}} [$gate getName]]
    set slew [get_property [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"] slew_max]
    set row [list $name [format %.1f $slew]]
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -to [get_pins $name/ENA]] 0]
      lappend row [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    out [format "%-52s %10s %10s %10s" {*}$row]
  }
}
close $report
