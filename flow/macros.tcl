# SRAM placement from the data flow; instances are found by their wrapper's names
set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]
set core_right [expr {[$core xMax] / double($unit)}]
set core_top [expr {[$core yMax] / double($unit)}]
set core_width [expr {$core_right - $core_left}]

# macros sit on the site grid across and on a 2.16 um grid up, where rows (0.27) and M4 tracks (0.048) meet
set site 0.054
set pitch 2.16
proc on_site {x} {
  global core_left site
  expr {$core_left + round(($x - $core_left) / $site) * $site}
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

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# back-to-back pair: pins of the left macro face west (R0), those of the right one east (MY)
proc place_pair {left right x y} {
  set width [expr {[[$left getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  place $left $x $y R0
  place $right [on_site [expr {$x + $width + 0.03}]] $y MY
}
set pair_width [expr {2 * 8.36 + 0.05}]

# vault queues: eight pairs along the south edge, flush with it, channels of equal width between them
set channel [expr {($core_width - 8 * $pair_width) / 9.0}]
for {set pair 0} {$pair < 8} {incr pair} {
  set x [on_site [expr {$core_left + $channel + $pair * ($pair_width + $channel)}]]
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
foreach position {0 2 1 3} index {0 1 2 3} {
  set x [on_site [expr {$buffer_left + $index * $slot + ($slot - $pair_width) / 2.0}]]
  place_pair [dict get $banks $position] [dict get $banks [expr {$position + 4}]] $x $buffer_y
}

# atomic line store: both halves in the north-east corner beside the amo_* pins, flush with the
# east and north core edges, pins facing west
set line_x [expr {$core_left + floor(($core_right - 8.36 - $core_left) / $site) * $site}]
set line_top [expr {$core_top - 28.0}]
place [dict get $lines lo] $line_x [on_pitch $line_top] R0
place [dict get $lines hi] $line_x [expr {[on_pitch $line_top] - 28.08}] R0
