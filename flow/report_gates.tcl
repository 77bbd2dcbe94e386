# register-bank gates at one corner: the flops behind each, and the setup and hold slack of its enable
# env: TIMING_DB, TIMING_SDC, TIMING_LIB_FILES, PLATFORM_DIR, TIMING_PARASITICS, TIMING_PROPAGATED, GATE_REPORT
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
  set spef [file rootname $::env(TIMING_DB)]_gates.spef
  write_spef $spef
  read_spef $spef
}
set ::clock_tree_built $::env(TIMING_PROPAGATED)
read_sdc $::env(TIMING_SDC)
if {$::env(TIMING_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# the SRAM gates drive macro pins and the spare clusters' gates drive their spare flops alone; both are
# reported elsewhere
proc bank_gate {inst} {
  set name [$inst getName]
  expr {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_read_gate* $name]
    && ![string match *u_write_gate* $name] && ![string match *u_spare* $name]}
}

proc flops_behind {inst} {
  set count 0
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        incr count
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $count
}

set report [open $::env(GATE_REPORT) w]
puts $report [format "%-60s %6s %10s %10s" gate flops setup_ps hold_ps]
set gates 0
set worst_setup ""
set worst_hold ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![bank_gate $inst]} {
    continue
  }
  incr gates
  set name [string map {\\ {}} [$inst getName]]
  set row [list $name [flops_behind $inst]]
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -to [get_pins $name/ENA]] 0]
    if {$path eq ""} {
      lappend row none
      continue
    }
    set slack [get_property $path slack]
    lappend row [format %.1f $slack]
    if {$side eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
      set worst_setup $slack
    }
    if {$side eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
      set worst_hold $slack
    }
  }
  puts $report [format "%-60s %6s %10s %10s" {*}$row]
}
if {$gates == 0 || $worst_setup eq "" || $worst_hold eq ""} {
  close $report
  utl::error FLW 960 "no register-bank gate with a timed enable in $::env(TIMING_DB)"
}
puts $report [format "gates %d, worst enable setup %.1f ps, worst enable hold %.1f ps" $gates $worst_setup $worst_hold]
close $report
puts "gates $gates worst setup [format %.1f $worst_setup] hold [format %.1f $worst_hold]"
