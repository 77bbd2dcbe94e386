# pins on M5 in the order that flow/pin_order.py generates from the neighbours' port lists
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $unit}]
set die_right [expr {[$die xMax] / $unit}]
set die_top [expr {[$die yMax] / $unit}]
set die_bottom [expr {[$die yMin] / $unit}]
set width [expr {$die_right - $die_left}]

# stretches of each edge, as shares of the die width; they match the macro placement below them
set spans {
  link   {0.012 0.235}
  req    {0.255 0.845}
  return {0.855 0.988}
  south  {0.5   0.985}
}
proc span_of {edge port} {
  if {$edge eq "south"} {
    return south
  }
  if {[regexp {^(clk_lnk|rst_lnk_n|lnk_|tok_)} $port]} {
    return link
  }
  if {[string match req_* $port]} {
    return req
  }
  return return
}

set order {}
set stream [open $::env(VRU_PIN_ORDER)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge port
  dict lappend order [span_of $edge $port] [list $edge $port]
}
close $stream

# every port is placed exactly once
set listed [dict create]
dict for {span pins} $order {
  foreach pin $pins {
    dict set listed [lindex $pin 1] 1
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed $name]} {
    utl::error FLW 920 "port $name is not in the pin order"
  }
  dict unset listed $name
}
if {[dict size $listed]} {
  utl::error FLW 921 "the pin order names ports that the design lacks: [dict keys $listed]"
}

# pins spread evenly over their stretch, centred on M5 tracks (offset 0.012, pitch 0.048)
dict for {span pins} $order {
  lassign [dict get $spans $span] first last
  set start [expr {$die_left + $first * $width}]
  set step [expr {($last - $first) * $width / max(1, [llength $pins] - 1)}]
  if {$step < 0.144} {
    utl::error FLW 922 "the $span stretch is too short for [llength $pins] pins"
  }
  set index 0
  foreach pin $pins {
    lassign $pin edge port
    set x [expr {0.012 + round(($start + $index * $step - 0.012) / 0.048) * 0.048}]
    set y [expr {$edge eq "north" ? $die_top : $die_bottom}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
    incr index
  }
}
