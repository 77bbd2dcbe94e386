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
foreach line [lsort $ports] {
  puts $stream "port $line"
}
foreach line [lsort $view_pins] {
  puts $stream "view_pin $line"
}
close $stream
puts [format "load_views: worst setup %.1f ps, worst hold %.1f ps, %d ports, %d pins in the timing view" \
  $setup_ps $hold_ps [llength $ports] [llength $view_pins]]
