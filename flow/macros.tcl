# SRAM placement from the data flow; instances are found by their wrapper's names
set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]
set core_right [expr {[$core xMax] / double($unit)}]
set core_top [expr {[$core yMax] / double($unit)}]
set core_width [expr {$core_right - $core_left}]

# macros sit on the site grid across and every 2.16 um up, where rows (0.27) and M4 tracks (0.048) meet.
# The pins stay off the M5 tracks on purpose: the 128x64 macro's supply bars end 24 nm from its pins, and a
# via landed on a pin reaches them, so pins are better entered along M4 than from above.
set site 0.054
set pitch 2.16
proc on_track {x orientation {steps {0 1 -1 2 -2 3 -3 4 -4}}} {
  global core_left site
  set base [expr {round(($x - $core_left) / $site)}]
  foreach step $steps {
    set candidate [expr {$core_left + ($base + $step) * $site}]
    set pin [expr {$orientation eq "R0" ? $candidate : $candidate + 8.336}]
    set track [expr {0.012 + ceil(($pin - 0.012) / 0.048 - 1e-9) * 0.048}]
    if {$track > $pin + 0.024 + 1e-9} {
      return $candidate
    }
  }
  utl::error FLW 912 "no site near $x keeps the macro pins off the M5 tracks"
}
proc on_pitch {y} {
  global pitch
  expr {floor($y / $pitch + 1e-6) * $pitch}
}

set banks {}
set queues {}
set lines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeregfile_* $master]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index] && $master eq "fakeregfile_128x64"} {
    dict set banks $index $inst
  } elseif {[regexp {gen_queue\\?\[(\d+)\\?\]} $name -> index] && $master eq "fakeregfile_64x64"} {
    dict set queues $index $inst
  } elseif {[regexp {u_line_(lo|hi)} $name -> half] && $master eq "fakeregfile_64x64"} {
    dict set lines $half $inst
  } else {
    utl::error FLW 910 "macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $banks] != 8 || [dict size $queues] != 16 || [dict size $lines] != 2} {
  utl::error FLW 911 "expected 8 buffer banks, 16 queues and 2 line halves, found\
    [dict size $banks], [dict size $queues] and [dict size $lines]"
}

proc place {inst x y orientation {steps {0 1 -1 2 -2 3 -3 4 -4}}} {
  set x [on_track $x $orientation $steps]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  return $x
}

# back-to-back pair: pins of the left macro face west (R0), those of the right one east (MY); a site
# at least between them keeps their M1 to M3 obstructions apart
proc place_pair {left right x y} {
  set width [expr {[[$left getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set x [place $left $x $y R0]
  place $right [expr {$x + $width + 0.081}] $y MY {0 1 2 3 4 5 6 7 8}
}
set pair_width [expr {2 * 8.36 + 0.1}]

# vault queues: eight pairs along the south edge, flush with it, channels of equal width between them
set channel [expr {($core_width - 8 * $pair_width) / 9.0}]
for {set pair 0} {$pair < 8} {incr pair} {
  set x [expr {$core_left + $channel + $pair * ($pair_width + $channel)}]
  place_pair [dict get $queues [expr {2 * $pair}]] [dict get $queues [expr {2 * $pair + 1}]] $x $core_bottom
}

# packet buffer: a pair holds one word position of even and odd chunks (banks p and p + 4); pairs run
# 0, 2, 1, 3 from west to east, so that the two positions a request lane can take sit side by side
set request_band 14.0
set buffer_top [on_pitch [expr {$core_top - $request_band}]]
set buffer_y [on_pitch [expr {$buffer_top - 33.6}]]
set buffer_left [expr {$core_left + 0.25 * $core_width}]
set buffer_right [expr {$core_left + 0.84 * $core_width}]
set slot [expr {($buffer_right - $buffer_left) / 4.0}]

# the middle channel, under the centre of the request pins, is 6 um wider than the others, because the
# global route found it the fullest
foreach position {0 2 1 3} index {0 1 2 3} shift {-3.0 -3.0 3.0 3.0} {
  set x [expr {$buffer_left + $index * $slot + ($slot - $pair_width) / 2.0 + $shift}]
  place_pair [dict get $banks $position] [dict get $banks [expr {$position + 4}]] $x $buffer_y
}

# atomic line store: both halves in the north-east corner beside the amo_* pins, flush with the
# east and north core edges, pins facing west
set line_x [expr {$core_left + floor(($core_right - 8.36 - $core_left) / $site) * $site}]
set line_top [expr {$core_top - 28.0}]
place [dict get $lines lo] $line_x [on_pitch $line_top] R0
place [dict get $lines hi] $line_x [expr {[on_pitch $line_top] - 28.08}] R0
