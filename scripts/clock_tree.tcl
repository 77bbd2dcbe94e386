package require csv

# limits of the specification, ps
set insertion_limit [dict create clk_core 380.0 clk_lnk 380.0 clk_cfg 450.0]
set skew_limit [dict create clk_lnk 60.0 clk_cfg 60.0]
set offset_bound 100.0

# a balanced tree may spread by the 60 ps of skew that the specification allows its clocks,
# so a sink lies within 30 ps of the mean; the same band holds a listed offset and an
# unlisted sink
set balance_band 30.0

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
  puts "FAIL clock_tree ($::corner): $text"
  exit 2
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set misses {}

proc item {ok name text} {
  if {$ok} {
    puts "  ok   $name: $text"
  } else {
    puts "  MISS $name: $text"
    lappend ::misses $name
  }
}

# sink latency, ps, from the edge that launched it
proc latency {pin clock} {
  set wave {}
  foreach edge [$clock waveform] {
    lappend wave [sta::time_sta_ui $edge]
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq "" || ![string is double $rise] || ![string is double $fall]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  if {$rise <= $fall} {
    return [expr {$rise - [lindex $wave 0]}]
  }
  return [expr {$rise - [lindex $wave 1]}]
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

if {[catch {
  # design and parasitics
  foreach lef [need LEFS] {
    read_lef [need_file $lef]
  }
  foreach lib [need LIBS] {
    read_liberty [need_file $lib]
  }
  read_def [need_file [need DEF]]
  # A spare cluster's gate has its enable on a tie cell, and this timer then passes no rising edge through
  # it. The enable is cut in this session only, so that the spare flops' arrivals are measured.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^gen_spare_.*u_icg$} [string map {\\ {}} [$inst getName]]]} {
      [$inst findITerm ENA] disconnect
    }
  }
  # the flow writes its driving cells with the slow library's name, which a fast session lacks,
  # so the name is dropped and each cell is found in the corner's own library
  set handle [open [need_file [need SDC]]]
  set constraints [regsub -all -- {-library \S+ } [read $handle] ""]
  close $handle
  set copy [file tempfile sdc_copy]
  puts $copy $constraints
  close $copy
  set ::clock_tree_built 1
  read_sdc $sdc_copy
  file delete $sdc_copy

  # the functional mode: the divider drives clk_cfg, and flops capture D
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  read_spef [need_file [need SPEF]]
  set_propagated_clock [all_clocks]

  # insertion delay is judged on the tree itself, without the derates of timing
  unset_timing_derate

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    error "[llength $bare] loaded drivers have no parasitics, [lindex $bare 0] first"
  }

  # arrivals are read from a timed graph; a pin query before the first update crashes the timer
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end

  set blocks {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
      lappend blocks [get_cells [$instance getName]]
    }
  }
} error]} {
  fail "cannot read the design: $error"
}

if {[catch {
  set sinks [dict create clk_core {} clk_lnk {} clk_cfg {}]
  set pins [all_registers -clock_pins]
  foreach block $blocks {
    foreach pin [get_pins -quiet -of_objects $block -filter "direction == input"] {
      if {[llength [get_property $pin clocks]] > 0} {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set clock [lindex $clocks 0]
    set name [get_property $clock name]
    if {![dict exists $sinks $name]} {
      error "[get_full_name $pin] is clocked by $name, which has no limit"
    }
    dict set sinks $name [get_full_name $pin] [latency $pin $clock]
  }
  foreach name {clk_core clk_lnk clk_cfg} {
    if {[dict size [dict get $sinks $name]] == 0} {
      error "clock $name reaches no register"
    }
  }
} error]} {
  fail "cannot measure the tree: $error"
}

puts "clock_tree ($corner): [need DEF]"

# insertion delay and skew
foreach name {clk_core clk_lnk clk_cfg} {
  set values [dict values [dict get $sinks $name]]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set limit [dict get $insertion_limit $name]
  item [expr {$high <= $limit}] "$name insertion" \
    [format "%.1f ps over %d sinks, least %.1f (limit %.0f)" $high [llength $values] $low $limit]
  if {[dict exists $skew_limit $name]} {
    set skew [expr {$high - $low}]
    item [expr {$skew <= [dict get $skew_limit $name]}] "$name skew" \
      [format "%.1f ps (limit %.0f)" $skew [dict get $skew_limit $name]]
  }
}

# skew schedule
if {[catch {
  set handle [open [need_file [need SCHEDULE]]]
  set lines [split [read $handle] "\n"]
  close $handle
  set header [csv::split [lindex $lines 0]]
  foreach column {group members offset_ps reason} {
    if {[lsearch -exact $header $column] < 0} {
      error "the schedule has no column $column"
    }
  }
  set groups {}
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
      continue
    }
    set fields [csv::split $line]
    if {[llength $fields] != [llength $header]} {
      error "cannot read the schedule line: $line"
    }
    set row [dict create]
    foreach column $header value $fields {
      dict set row $column [string trim $value]
    }
    if {![string is double -strict [dict get $row offset_ps]] || [dict get $row reason] eq ""} {
      error "schedule group [dict get $row group] needs a number as offset_ps and a reason"
    }
    lappend groups $row
  }
  if {[llength $groups] == 0} {
    error "the schedule lists no group"
  }
} error]} {
  fail "cannot read the skew schedule: $error"
}

set core [dict get $sinks clk_core]
set member_group [dict create]
set unmatched {}
foreach row $groups {
  set matched 0
  # members are glob patterns of pins or instances; a backslash keeps a bracket literal
  foreach pattern [regexp -all -inline {[^\s;,]+} [dict get $row members]] {
    set found 0
    foreach pin [dict keys $core] {
      set instance [file dirname $pin]
      if {[string match $pattern $pin] || [string match $pattern $instance]} {
        if {[dict exists $member_group $pin] && [dict get $member_group $pin] ne [dict get $row group]} {
          lappend unmatched "$pin in both [dict get $member_group $pin] and [dict get $row group]"
        }
        dict set member_group $pin [dict get $row group]
        incr found
      }
    }
    if {$found == 0} {
      lappend unmatched "[dict get $row group]: $pattern matches no clk_core sink"
    }
    incr matched $found
  }
}
item [expr {[llength $unmatched] == 0}] "schedule members" \
  "[dict size $member_group] clk_core sinks in [llength $groups] groups[expr {[llength $unmatched] ? "; [join [lrange $unmatched 0 2] {; }]" : ""}]"

set balanced {}
dict for {pin value} $core {
  if {![dict exists $member_group $pin]} {
    lappend balanced $value
  }
}
if {[llength $balanced] == 0} {
  fail "every clk_core sink is in the schedule, so no balanced tree is left"
}
set centre [mean $balanced]
set spread_low [expr {[tcl::mathfunc::min {*}$balanced] - $centre}]
set spread_high [expr {[tcl::mathfunc::max {*}$balanced] - $centre}]
puts [format "  balanced clk_core tree: %d sinks, mean %.1f ps, %+.1f to %+.1f ps about it" \
  [llength $balanced] $centre $spread_low $spread_high]

set stray {}
dict for {pin value} $core {
  if {![dict exists $member_group $pin] && abs($value - $centre) > $balance_band} {
    lappend stray [format "%s %+.1f" $pin [expr {$value - $centre}]]
  }
}
foreach block $blocks {
  set name [get_full_name $block]
  set listed 0
  dict for {pin group} $member_group {
    if {[file dirname $pin] eq $name} {
      set listed 1
    }
  }
  if {!$listed} {
    lappend stray "SRAM $name"
  }
}
item [expr {[llength $stray] == 0}] "unlisted offsets" \
  "[llength $stray] clk_core sinks off the balanced tree by more than $balance_band ps or SRAMs not listed[expr {[llength $stray] ? " ([join [lrange $stray 0 2] {; }])" : ""}]"

set check_listed [expr {$corner eq "slow"}]
foreach row $groups {
  set name [dict get $row group]
  set listed [dict get $row offset_ps]
  set offsets {}
  dict for {pin group} $member_group {
    if {$group eq $name} {
      lappend offsets [expr {[dict get $core $pin] - $centre}]
    }
  }
  if {[llength $offsets] == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set ok [expr {$low >= -$offset_bound && $high <= $offset_bound}]
  set text [format "%d sinks at %+.1f to %+.1f ps, listed %+.1f" [llength $offsets] $low $high $listed]
  if {$check_listed} {
    set ok [expr {$ok && abs($low - $listed) <= $balance_band && abs($high - $listed) <= $balance_band}]
    append text " (within $balance_band, and $offset_bound of the tree)"
  } else {
    append text " (within $offset_bound of the tree; the listed figure holds at the slow corner)"
  }
  item $ok "offset $name" $text
}

if {[llength $misses] == 0} {
  puts [format "PASS clock_tree (%s): insertion clk_core %.1f, clk_lnk %.1f, clk_cfg %.1f ps; schedule of %d groups holds" \
    $corner [tcl::mathfunc::max {*}[dict values [dict get $sinks clk_core]]] \
    [tcl::mathfunc::max {*}[dict values [dict get $sinks clk_lnk]]] \
    [tcl::mathfunc::max {*}[dict values [dict get $sinks clk_cfg]]] [llength $groups]]
  exit 0
}
puts "FAIL clock_tree ($corner): [llength $misses] misses: [join $misses {, }]"
exit 1
