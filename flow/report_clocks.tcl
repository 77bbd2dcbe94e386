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
source [file join [file dirname [info script]] spare_cells.tcl]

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

# spare clusters: each gate hangs on a leaf of its domain's tree, and its flops should arrive with the
# registers of that leaf; a leaf that holds only gates is judged by the registers of its sibling leaves,
# and one whose siblings hold none by the domain's mean
proc sta_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set block [ord::get_db_block]
set spare_rows {}
dict for {cluster cells} [spare_clusters $block] {
  set clock [dict get {core clk_core loop clk_core lnk clk_lnk cfg clk_cfg} [spare_kind $cluster]]
  set gate ""
  set flops {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $inst
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend flops $inst
    }
  }
  set leaf [[$gate findITerm CLK] getNet]
  set driver [driver_of $leaf]
  set pins [register_clock_pins $leaf]
  set level leaf
  if {![llength $pins] && $driver ne ""} {
    set level siblings
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sibling [[$iterm getInst] findITerm Y]
        if {$sibling ne "NULL" && [$sibling getNet] ne "NULL"} {
          lappend pins {*}[register_clock_pins [$sibling getNet]]
        }
      }
    }
  }
  set times {}
  foreach iterm $pins {
    lappend times [rise_arrival [get_pins [sta_name $iterm]] $clock]
  }
  set spare {}
  foreach flop $flops {
    set time [rise_arrival [get_pins [sta_name [$flop findITerm CLK]]] $clock]
    if {$time eq ""} {
      error "no rising edge of $clock reaches [spare_name [$flop getName]]"
    }
    lappend spare $time
  }
  set spare_mean [expr {[tcl::mathop::+ {*}$spare] / [llength $spare]}]
  if {[llength $times]} {
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  } else {
    set level domain
    set leaf_mean $means($clock)
    set times [list $leaf_mean]
  }
  lappend spare_rows [list [spare_name $cluster] $clock [expr {$driver eq "" ? "none" : [spare_name [$driver getName]]}] \
    [expr {$level eq "domain" ? $level : "$level [llength $times]"}] [format %.1f $leaf_mean] [format %.1f $spare_mean] \
    [format %+.1f [expr {$spare_mean - $leaf_mean}]] [format %+.1f [expr {$spare_mean - $means($clock)}]]]
}
if {[llength $spare_rows]} {
  out ""
  out [format "%-28s %-9s %-40s %-12s %9s %9s %9s %10s" cluster clock leaf_driver leaf_registers leaf_ps spare_ps \
    diff_ps domain_ps]
  foreach row [lsort -index 0 -dictionary $spare_rows] {
    out [format "%-28s %-9s %-40s %-12s %9s %9s %9s %10s" {*}$row]
  }
  set spread [lmap row $spare_rows {expr {abs([lindex $row 6])}}]
  out [format "spare flops: %d clusters, largest difference from their leaf's registers %.1f ps" [llength $spare_rows] \
    [tcl::mathfunc::max {*}$spread]]
}
close $report
