# Slew on every pin of a clock path against the constraints' clock-path limit (set_max_transition
# -clock_path), one mode at one corner, in OpenSTA on the final netlist and the given parasitics.
# env: LIBS, NETLIST, SPEF, SDC (the mode's file), LIMIT_SDC (the file that sets the limit), MODE, CORNER
# exit 0: every clock pin within the limit; 1: pins over it; 2: the check could not run

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

set item "slew/[expr {[info exists ::env(MODE)] ? $::env(MODE) : {?}}]/[expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {?}}]"

proc fail {text} {
  puts "FAIL clock_slew $::item: $text"
  exit 2
}

# the limit as the constraints state it; one statement, in ps
if {[catch {
  set stream [open [need_file [need LIMIT_SDC]]]
  set text [read $stream]
  close $stream
  set limits [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s+\[all_clocks\]\s*$} $text]
  if {[llength $limits] != 2} {
    error "[expr {[llength $limits] / 2}] clock-path transition limits in $::env(LIMIT_SDC), one expected"
  }
  set limit [lindex $limits 1]
} error]} {
  fail $error
}

if {[catch {
  foreach lib [need LIBS] {
    read_liberty [need_file $lib]
  }
  read_verilog [need_file [need NETLIST]]
  link_design vru
  # The kit's clock gate passes no rising edge in this timer while ENA or SE is held at 1, which would leave
  # the spare flops (ENA on a tie cell) and in shift every gated register without a clock, so SE of every
  # clock gate and ENA of each spare cluster's gate are cut from their nets, as sign-off times them.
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
      }
    }
  }
  read_spef [need_file [need SPEF]]
  set ::clock_tree_built 1
  read_sdc [need_file [need SDC]]
  set_propagated_clock [all_clocks]
} error]} {
  fail "cannot load the design: $error"
}

# every pin that a clock reaches, rise and fall, at this corner
if {[catch {
  set rows {}
  set registers 0
  foreach pin [get_pins -of_objects [get_cells *]] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      incr registers
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [get_full_name $pin]"
    }
    lappend rows [list $slew [get_full_name $pin]]
  }
  # every flop and SRAM port takes a clock; far fewer clocked pins means clocks were lost on the way
  set flops [llength [all_registers -edge_triggered]]
  if {$registers < $flops} {
    error "$registers register clock pins carry a clock, of $flops edge-triggered registers"
  }
} error]} {
  fail $error
}

set rows [lsort -real -decreasing -index 0 $rows]
set over [lmap row $rows {expr {[lindex $row 0] > $limit ? $row : [break]}}]
lassign [lindex $rows 0] worst worst_pin
set line [format "%s: %d of %d clock pins over %.0f ps; worst %s %.2f ps" $item [llength $over] [llength $rows] \
  $limit $worst_pin $worst]
if {[llength $over]} {
  puts "  MISS $line"
  foreach row $over {
    puts [format "       %-70s %.2f ps" [lindex $row 1] [lindex $row 0]]
  }
  puts "FAIL clock_slew $item"
  exit 1
}
puts "  ok   $line"
puts "PASS clock_slew $item"
