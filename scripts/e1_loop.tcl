# room left in the E1 loop for a metal-only fix: one SLVT spare stage with its detour, ps at SS
set aimed_margin 40.0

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

proc fail {text} {
  puts "FAIL e1_loop: $text"
  exit 2
}

if {[catch {
  foreach lef [need LEFS] {
    read_lef [need_file $lef]
  }
  foreach lib [need LIBS] {
    read_liberty [need_file $lib]
  }
  read_def [need_file [need DEF]]
  set ::clock_tree_built 1
  read_sdc [need_file [need SDC]]
  read_spef [need_file [need SPEF]]
  set_propagated_clock [all_clocks]
} error]} {
  fail "cannot load the design: $error"
}

# worst path into the tracker from any register and from the queue SRAMs
set misses 0
if {[catch {
  set flops [get_cells [all_registers -edge_triggered] -filter "ref_name !~ fakeregfile_*"]
  set tracker {}
  foreach flop $flops {
    if {[string match "u_tracker*" [get_full_name $flop]]} {
      lappend tracker $flop
    }
  }
  set queue_rams [get_cells -hierarchical *gen_queue* -filter "ref_name == fakeregfile_64x64"]
  if {[llength $tracker] == 0 || [llength $queue_rams] != 16 || [llength $flops] == 0} {
    error "found [llength $tracker] tracker registers, [llength $queue_rams] queue SRAMs and [llength $flops] flops"
  }
  foreach {name from} [list registers [get_pins -of_objects $flops -filter "direction == output"] queue_srams $queue_rams] {
    set path [lindex [find_timing_paths -from $from -to $tracker -group_path_count 1] 0]
    if {$path eq ""} {
      error "no E1 path from the $name"
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "no slack on the E1 path from the $name"
    }
    set verdict [expr {$slack >= $aimed_margin ? "ok  " : "MISS"}]
    if {$slack < $aimed_margin} {
      incr misses
    }
    puts [format "  %s E1 from %-12s %7.1f ps (aimed at %.0f)  %s -> %s" $verdict $name $slack $aimed_margin \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
} error]} {
  fail "cannot time the loop: $error"
}

if {$misses > 0} {
  puts "FAIL e1_loop: $misses of 2 below the aimed margin"
  exit 1
}
puts "PASS e1_loop"
