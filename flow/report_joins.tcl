# worst setup and hold slack through each net that a metal-only change joins, at one corner, on a routed
# layout with sign-off's parasitics and the func constraints
foreach lef $::env(JOIN_LEFS) {
  read_lef $lef
}
foreach lib $::env(JOIN_LIBS) {
  read_liberty $lib
}
read_def $::env(JOIN_DEF)
read_spef $::env(JOIN_SPEF)

# The timer passes no clock edge through a spare clock gate whose enable is on a tie, which leaves the
# spare flops unclocked; sign-off times them, so the enables are cut here as the clock-tree check does.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^gen_spare_.*u_icg$} [$inst getName]]} {
    [$inst findITerm ENA] disconnect
  }
}
set ::clock_tree_built 1
read_sdc $::env(JOIN_SDC)
set_propagated_clock [all_clocks]

# slack comes in the time unit of the first library read
set ps_per_unit [expr {[sta::unit_scale time] / 1e-12}]

# the worst path of every path group through the net, and the worst of those
proc worst {net delay} {
  set found [list - - -]
  set least {}
  foreach path [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1] {
    set slack [expr {[get_property $path slack] * $::ps_per_unit}]
    if {$least eq {} || $slack < $least} {
      set least $slack
      set found [list [format %.1f $slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

set out [open $::env(JOIN_OUT) w]
puts $out "net,corner,setup_ps,setup_from,setup_to,hold_ps,hold_from,hold_to"
foreach net [split [string trim $::env(JOIN_NETS)]] {
  if {[get_nets -quiet $net] eq ""} {
    puts $out "$net,$::env(JOIN_CORNER),absent,,,absent,,"
    continue
  }
  lassign [worst $net max] setup setup_from setup_to
  lassign [worst $net min] hold hold_from hold_to
  puts $out "$net,$::env(JOIN_CORNER),$setup,$setup_from,$setup_to,$hold,$hold_from,$hold_to"
}
close $out
puts "report_joins: [llength [split [string trim $::env(JOIN_NETS)]]] nets at $::env(JOIN_CORNER)"
