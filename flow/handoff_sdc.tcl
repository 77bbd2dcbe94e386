# one mode at one corner on the routed layout, read as sign-off reads it: the resolved SDC, and in func
# the clock arrivals of the skew table and the tracker loop's worst slack
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

# This timer passes no rising edge through the kit's clock gate while ENA or SE is held at 1: ENA of each
# spare cluster's gate is on a tie cell, and shift holds SE of every gate. Sign-off times the registers
# behind them, and its mean clock arrival, from which the port budgets count, includes them, so those pins
# are cut in this session.
set cut_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set names SE
  if {[regexp {^gen_spare_.*u_icg$} [string map {\\ {}} [$inst getName]]]} {
    lappend names ENA
  }
  foreach name $names {
    set pin [$inst findITerm $name]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
      incr cut_pins
    }
  }
}
puts "cut $cut_pins enable pins of clock gates"

read_spef $::env(HANDOFF_SPEF)

# write_sdc leaves out the derates on library cells, so those are recorded as the constraints set them
set cell_derates {}
rename set_timing_derate handoff_set_timing_derate
proc set_timing_derate {args} {
  set objects [lindex $args end]
  if {[llength $args] > 1 && ![string is double -strict $objects]} {
    set names {}
    foreach object $objects {
      if {![string match *LibertyCell $object]} {
        error "a derate on $object would not be written"
      }
      lappend names "*/[$object name]"
    }
    lappend ::cell_derates "set_timing_derate [lrange $args 0 end-1] \[get_lib_cells {$names}\]"
  }
  uplevel 1 [list handoff_set_timing_derate {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
# early and late arrival of a clock's rising edge at a pin
proc rise_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# mean arrival of each clock and the register whose arrival the budgets count from
foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock label
  set reference($clock) $::clock_arrival::chosen($name)
}
set notes {}
foreach clock [lsort [array names reference]] {
  set pin $reference($clock)
  lassign [rise_arrival $pin $clock] early late
  set arrival($clock,min) $early
  set arrival($clock,max) $late
  set insertion($clock,min) 0.0
  set insertion($clock,max) 0.0
  set generated [get_property [get_clocks $clock] is_generated]
  if {$generated} {
    lassign [rise_arrival [lindex [get_property [get_clocks $clock] sources] 0] $clock] \
      insertion($clock,min) insertion($clock,max)
  }
  lappend notes [format "# %s: budgets counted from the mean clock arrival at its registers, %.1f ps at %s, as the\
    arrival at %s (late %.1f ps, early %.1f ps)" $clock [mean_clock_arrival $clock] $corner \
    [get_full_name $pin] $late $early]
}

# Port delays against a reference pin become plain numbers, from the pin's late arrival for -max and its
# early one for -min. An input delay is exact. An output delay credits the whole clock path to the
# reference where sign-off credits only the part shared with the launching register, so an output path
# can read better than at sign-off by the on-chip variation of the rest. The timer adds the source
# latency of clk_cfg to its output delays, and the credit for it, so that latency is taken out first.
set raw_sdc $::env(HANDOFF_SDC_OUT).raw
write_sdc -no_timestamp -digits 4 $raw_sdc
set stream [open $raw_sdc]
set lines [split [read $stream] "\n"]
close $stream
file delete $raw_sdc

set resolved {}
set count 0
foreach line $lines {
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\] (.*)$} \
          $line -> command kind delay before braced bare after]} {
    if {[string match "*-reference_pin*" $line]} {
      error "cannot resolve: $line"
    }
    lappend resolved $line
    continue
  }
  set pin [expr {$braced ne "" ? $braced : $bare}]
  set reference_pin [get_pins $pin]
  set sides {}
  if {[string match "*-max*" $after] || [string match "*-max*" $before]} {
    lappend sides max
  }
  if {[string match "*-min*" $after] || [string match "*-min*" $before]} {
    lappend sides min
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  if {![regexp {get_clocks \{?([^\]\}]+)\}?\]} $before -> clock] || ![info exists arrival($clock,max)]} {
    error "cannot tell the clock of: $line"
  }
  foreach side $sides {
    set flag "-source_latency_included"
    if {$kind eq "input"} {
      set value [expr {$delay + $arrival($clock,$side)}]
    } elseif {$insertion($clock,min) == 0.0 && $insertion($clock,max) == 0.0} {
      set value [expr {$delay - $arrival($clock,$side)}]
    } else {
      set value [expr {$delay - ($arrival($clock,$side) - $insertion($clock,$side))}]
      set flag ""
    }
    set tail [regsub -all {\s*-m(ax|in)\M} "$before $after" ""]
    lappend resolved [format "%s %.4f %s %s -%s" $command $value [string trim $tail] $flag $side]
    incr count
  }
}
puts "resolved $count port delays"

set stream [open $::env(HANDOFF_SDC_OUT) w]
puts $stream "# $mode mode at $corner, written by make handoff from constraints/vru_$mode.sdc on the routed layout with\
  the parasitics that sign-off extracted; times in ps, capacitance in fF"
puts $stream [join $notes "\n"]
puts $stream [join $resolved "\n"]
if {[llength $cell_derates]} {
  puts $stream "# the SRAMs have a typical view only and take twice the derate of the kit cells"
  puts $stream [join $cell_derates "\n"]
}
close $stream

if {![info exists ::env(HANDOFF_ARRIVALS)]} {
  exit
}

# tracker loop, from its registers back to them
set tracker {}
foreach cell [all_registers -cells] {
  if {[string match u_tracker.* [get_full_name $cell]]} {
    lappend tracker $cell
  }
}
set loop [find_timing_paths -from $tracker -to $tracker -path_delay max -group_path_count 1]
set loop_slack [expr {[llength $loop] ? [get_property [lindex $loop 0] slack] : "none"}]

# clock arrivals of every clk_core sink, as the tree builds them, without the timing derates
unset_timing_derate
report_worst_slack -max
set stream [open $::env(HANDOFF_ARRIVALS) w]
puts $stream "pin,cell,arrival_ps"
set pins [all_registers -clock clk_core -clock_pins]
foreach sram [get_cells -hierarchical * -filter "ref_name =~ fakeregfile_*"] {
  foreach name {rclk wclk} {
    set pin [get_pins [get_full_name $sram]/$name]
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
}
foreach pin $pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $stream [format "%s,%s,%.2f" [get_full_name $pin] $cell [expr {($early + $late) / 2}]]
}
puts $stream [format "#tracker_loop,%d registers,%s" [llength $tracker] $loop_slack]
close $stream
