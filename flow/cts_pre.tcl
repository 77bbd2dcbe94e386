source [file join [file dirname [info script]] skew_groups.tcl]

# clock wires are estimated on M5, where the router puts them
set_wire_rc -clock -layer M5

# SRAM gates beside their macro's clock pins, each gate's clock output at the pin it drives
set block [ord::get_db_block]
set gates 0
foreach group [read_skew_schedule $::env(VRU_SKEW_SCHEDULE)] {
  foreach iterm [skew_group_pins [lindex $group 1]] {
    set gate [gate_of $iterm]
    if {$gate eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set macro [[$iterm getInst] getBBox]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
      set gate_x [expr {[$macro xMin] - $width}]
    } else {
      set gate_x [$macro xMax]
    }
    $gate setLocation $gate_x [expr {$pin_y - $height / 2}]
    $gate setPlacementStatus PLACED
    incr gates
  }
}
detailed_placement
utl::info FLW 945 "SRAM gates: $gates placed beside their macro's clock pins"

# the SRAM gates' clock inputs and the divider flop leave the tree; the tree is built for the registers,
# and cts_post.tcl hangs each group back on a leaf net of its own, timed at the macro pins behind the gates
set ::vru_skew_groups {}
foreach group [read_skew_schedule $::env(VRU_SKEW_SCHEDULE)] {
  lassign $group name members offset
  set sinks [skew_group_pins $members]
  set pins {}
  foreach iterm $sinks {
    set gate [gate_of $iterm]
    lappend pins [expr {$gate eq "" ? $iterm : [$gate findITerm CLK]}]
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend ::vru_skew_groups [list $name $pins $offset $sinks]
  utl::info FLW 943 "clock group $name: [llength $pins] pins off the tree until after CTS"
}

# the divider flop, the inverter behind it and the clock mux sit together among the clk_cfg registers,
# and the wire into the mux gets no repair buffer, because it is part of the clk_cfg clock path
set mux ""
foreach inst [$block getInsts] {
  if {[string match *u_clk_mux [$inst getName]]} {
    set mux $inst
  }
}
set cfg_clock [[$mux findITerm Y] getNet]
set x 0
set y 0
set sinks 0
foreach iterm [$cfg_clock getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] px py
    incr x $px
    incr y $py
    incr sinks
  }
}
set x [expr {$x / $sinks}]
set y [expr {$y / $sinks}]

set cells [list $mux]
set net [[$mux findITerm B1] getNet]
while {$net ne "NULL"} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match SDF* [[$driver getMaster] getName]]} {
    lappend cells $driver
    break
  }
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    remove_buffers [string map {\\ {}} [$driver getName]]
    continue
  }
  lappend cells $driver
  set net [[$driver findITerm A] getNet]
}
set offset 0
foreach inst $cells {
  $inst setLocation [expr {$x + $offset}] $y
  $inst setPlacementStatus PLACED
  incr offset [[$inst getMaster] getWidth]
}
set_dont_touch [get_nets [string map {\\ {}} [[[$mux findITerm B1] getNet] getName]]]

# every cell of that path is a strong SLVT cell, since each picosecond of it lands on the clk_cfg insertion
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|INV)x[0-9p]+_ASAP7_75t_(R|L|SL)$} $master -> kind]} {
    replace_cell [string map {\\ {}} [$inst getName]] [expr {$kind eq "SDFH" ? "SDFHx4_ASAP7_75t_SL" : "INVx4_ASAP7_75t_SL"}]
  } elseif {[regexp {^(AO22x[0-9])_ASAP7_75t_(R|L)$} $master -> kind]} {
    replace_cell [string map {\\ {}} [$inst getName]] ${kind}_ASAP7_75t_SL
  }
}
# The divider flop's output also feeds its toggle, the phase registers and its scan successor's buffer,
# which the placer may leave tens of um away. Their wire loaded the clk_cfg clock path by about 15 fF, 30 ps
# at SS. The scan buffer, which is kept as it is, moves beside the flop, and the other loads hang behind a
# buffer there, so that the flop drives the clock path's next cell and two short wires.
set divider [lindex $cells end]
set clock_load [lindex $cells end-1]
set micron [$block getDbUnitsPerMicron]
set beside [list [expr {($x + $offset) / double($micron)}] [expr {$y / double($micron)}]]
set data_loads {}
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  set load [$iterm getInst]
  if {![$iterm isInputSignal] || $load eq $clock_load} {
    continue
  }
  if {[$load isDoNotTouch]} {
    $load setLocation [expr {$x + $offset}] [expr {$y + [[$divider getMaster] getHeight]}]
    $load setPlacementStatus PLACED
  } else {
    lappend data_loads [get_pins [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]]
  }
}
if {[llength $data_loads]} {
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $data_loads -buffer_name divider_data \
    -net_name divider_data -location $beside]
  utl::info FLW 945 "clock divider: [llength $data_loads] data loads behind [get_full_name $buffer]"
}
detailed_placement
utl::info FLW 944 "clock divider: [join [lmap inst $cells {$inst getName}] {, }] placed at the clk_cfg registers"
