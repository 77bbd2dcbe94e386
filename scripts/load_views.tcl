# the hand-off views as an integrator reads them, one mode at one corner, in OpenSTA
# env: LOAD_LIBS, LOAD_NETLIST, LOAD_SPEF, LOAD_SDC, LOAD_VIEW_LIB, LOAD_RESULT
proc fail {text} {
  puts "FAIL load_views: $text"
  exit 1
}

if {[catch {
  foreach lib $::env(LOAD_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(LOAD_NETLIST)
  link_design vru
  # The kit's clock gate passes no rising edge in this timer while ENA or SE is held at 1, which leaves the
  # spare flops (ENA on a tie cell) and in shift every gated register unclocked. Sign-off times them, so SE
  # of every clock gate and ENA of each spare cluster's gate are cut from their nets.
  set cut_pins 0
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set names SE
    if {[string match gen_spare_*.u_icg [get_full_name $cell]]} {
      lappend names ENA
    }
    foreach name $names {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        disconnect_pin $net $pin
        incr cut_pins
      }
    }
  }
  read_spef $::env(LOAD_SPEF)
  read_sdc $::env(LOAD_SDC)
} error]} {
  fail "cannot read the views: $error"
}

# every driver of a loaded net carries the extracted parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![string match "*Found*" $annotation]} {
  fail "cannot read the parasitic annotation"
}
set bare 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr bare
  }
}

foreach side {max min} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 3
  set text [sta::redirect_string_end]
  if {![regexp "worst slack $side (\\S+)" $text -> worst($side)] || ![string is double -strict $worst($side)]} {
    fail "no worst $side slack ($text)"
  }
}
set setup_ps $worst(max)
set hold_ps $worst(min)

# registers that the clocks do not reach are left out of both figures
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}

# ports of the netlist, and those of the block's own timing view
set ports {}
foreach port [get_ports *] {
  lappend ports "[get_full_name $port] [get_property $port direction]"
}
if {[catch {read_liberty $::env(LOAD_VIEW_LIB)} error]} {
  fail "cannot read the timing view: $error"
}
set view_pins {}
# the bits of a bus are listed beside it
foreach pin [get_lib_pins -quiet */vru/*] {
  if {![$pin is_bus]} {
    lappend view_pins "[get_name $pin] [get_property $pin direction]"
  }
}

set stream [open $::env(LOAD_RESULT) w]
puts $stream [format "setup_ps %.2f" $setup_ps]
puts $stream [format "hold_ps %.2f" $hold_ps]
puts $stream "unannotated_loads $bare"
puts $stream "unclocked_registers [llength $unclocked] [lindex [lsort $unclocked] 0]"
foreach line [lsort $ports] {
  puts $stream "port $line"
}
foreach line [lsort $view_pins] {
  puts $stream "view_pin $line"
}
close $stream
puts [format "load_views: %d clock gate pins cut, worst setup %.1f ps, worst hold %.1f ps, %d registers unclocked,\
  %d ports, %d pins in the timing view" $cut_pins $setup_ps $hold_ps [llength $unclocked] [llength $ports] [llength $view_pins]]
