source [file join [file dirname [info script]] skew_groups.tcl]

# port budgets and the reference pins follow the built tree
set ::clock_tree_built 1
source $::env(VRU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::vru_slow [lindex [sta::scenes] 0]
foreach scene [sta::scenes] {
  if {[$scene name] eq "slow"} {
    set ::vru_slow $scene
  }
}

# clock arrival of a rising edge at a pin, midway between early and late, at the slow corner
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene [$::vru_slow name] -digits 3 $pin}
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc sta_pin {iterm} {
  get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc group_arrival {pins} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [rise_arrival [sta_pin $iterm]]}]
  }
  expr {$sum / [llength $pins]}
}

proc output_arrival {name} {
  rise_arrival [sta_pin [[[ord::get_db_block] findInst $name] findITerm Y]]
}

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set clock_port [$block findBTerm clk_core]
set root [$clock_port getNet]
set root_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $unit}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $unit}]

# a chain of buffers from a point of the tree to the group: the first beside that point, the last
# beside the group, none more than 60 um from the one before; the last drives the group's own leaf net
proc build_chain {name pins stages from_x from_y to_x to_y} {
  set loads [lmap iterm $pins {sta_pin $iterm}]
  set chain {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {$stages > 1 ? double($stage - 1) / ($stages - 1) : 1.0}]
    set x [expr {$from_x + $share * ($to_x - $from_x)}]
    set y [expr {$from_y + $share * ($to_y - $from_y)}]
    set master [expr {$stage == $stages ? "BUFx16f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
    set buffer [insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
      -buffer_name skew_${name}_$stage -net_name skew_${name}_clk]
    lappend chain [get_full_name $buffer]
  }
  estimate_parasitics -placement
  return $chain
}

proc least_stages {distance} {
  expr {max(1, int(ceil($distance / 60.0)) + 1)}
}

# the trunk: from the clock pin down through the tree's single buffers to the first net that branches
set trunk $root
set trunk_x $root_x
set trunk_y $root_y
set trunk_master BUFx4_ASAP7_75t_L
while 1 {
  set loads {}
  foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set next [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match clkbuf_* [$next getName]]} {
    break
  }
  set trunk [[$next findITerm Y] getNet]
  set trunk_master [[$next getMaster] getName]
  lassign [$next getLocation] trunk_x trunk_y
  set trunk_x [expr {$trunk_x / $unit}]
  set trunk_y [expr {$trunk_y / $unit}]
}

# each group hangs from the trunk by the shortest chain that reaches it, which gives its earliest
# arrival; its clock then shares the path down to the trunk with the registers, and the derates on
# that path, the clock pin's own edge included, are credited back
set groups {}
foreach group $::vru_skew_groups {
  lassign $group name pins offset sinks
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok px py
    set x [expr {$x + $px / $unit / [llength $pins]}]
    set y [expr {$y + $py / $unit / [llength $pins]}]
    $iterm connect $trunk
  }
  set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
  set stages [least_stages $distance]
  set chain [build_chain $name $pins $stages $trunk_x $trunk_y $x $y]
  set earliest [group_arrival $sinks]
  lappend groups [dict create name $name pins $pins sinks $sinks offset $offset x $x y $y distance $distance \
    stages $stages chain $chain earliest $earliest]
}

# the register tree is delayed below the trunk until every group can reach its offset; delay there is
# common to all registers, so it costs no skew between them
set core_mean [mean_clock_arrival clk_core slow]
set needed $core_mean
foreach group $groups {
  set needed [expr {max($needed, [dict get $group earliest] - [dict get $group offset] + 5.0)}]
}
set tree_roots {}
foreach iterm [$trunk getITerms] {
  if {[$iterm isInputSignal] && ![string match skew_* [[$iterm getInst] getName]]} {
    lappend tree_roots [sta_pin $iterm]
  }
}
# a stage must also leave the latest register 20 ps under the 380 ps insertion limit, because the routed
# tree reads about that much later than this estimate (the gated banks' registers arrive up to 25 ps after
# the mean once routed); a group that the chains then cannot bring to its offset shows it in FLW 951
set spread 0.0
foreach pin [all_registers -clock_pins] {
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} {
    set spread [expr {max($spread, $arrival - $core_mean)}]
  }
}
set delay_stages 0
set delay_buffers {}
# the stage next to the branches has the trunk buffer's own cell, because it drives the same long wires
while {$core_mean < $needed - 10.0 && $delay_stages < 12} {
  incr delay_stages
  set master [expr {$delay_stages == 1 ? $trunk_master : "BUFx4_ASAP7_75t_L"}]
  set buffer [insert_buffer -buffer_cell $master -load_pins $tree_roots -location [list $trunk_x [expr {$trunk_y + 2.0}]] \
    -buffer_name clk_core_delay_$delay_stages -net_name clk_core_delay]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk_core slow]
  if {$mean + $spread > 360.0} {
    remove_buffers [get_full_name $buffer]
    estimate_parasitics -placement
    incr delay_stages -1
    utl::info FLW 953 [format "clk_core registers: no further delay stage, the latest register would arrive at %.1f ps" \
      [expr {$mean + $spread}]]
    break
  }
  lappend delay_buffers [get_full_name $buffer]
  set tree_roots [get_pins [get_full_name $buffer]/A]
  set core_mean $mean
}
foreach buffer $delay_buffers {
  set_dont_touch $buffer
}
utl::info FLW 950 [format "clk_core registers: mean arrival %.1f ps at the slow corner after %d delay buffers below the trunk %s, %.1f needed" \
  $core_mean $delay_stages [$trunk getName] $needed]

# then each chain gets as many stages as its target asks for, and the last buffer's cell trims it; the
# chains use the tree's own LVT cells, so that their delay moves with the tree's from corner to corner
# and an offset set at the slow corner holds in proportion at the fast one
set last_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                  BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L \
                  BUFx2_ASAP7_75t_L}
foreach group $groups {
  dict with group {}
  set target [expr {$core_mean + $offset}]
  set start [output_arrival [lindex $chain 0]]
  for {set round 0} {$round < 3} {incr round} {
    set arrival [group_arrival $sinks]
    set step [expr {($arrival - $start) / max(1, $stages - 1)}]
    set wanted [expr {max([least_stages $distance], $stages + int(round(($target - $arrival) / $step)))}]
    if {$wanted == $stages} {
      break
    }
    remove_buffers {*}$chain
    set stages $wanted
    set chain [build_chain $name $pins $stages $trunk_x $trunk_y $x $y]
  }
  set best {}
  foreach master $last_masters {
    replace_cell [lindex $chain end] $master
    estimate_parasitics -placement
    set error [expr {[group_arrival $sinks] - $target}]
    if {$best eq "" || abs($error) < abs([lindex $best 0])} {
      set best [list $error $master]
    }
  }
  replace_cell [lindex $chain end] [lindex $best 1]
  foreach buffer $chain {
    set_dont_touch $buffer
  }
  estimate_parasitics -placement
  set arrival [group_arrival $sinks]
  utl::info FLW 951 [format "clock group %s: %d buffers over %.0f um, arrival %.1f ps for %.1f (offset %+.0f, off by %+.1f)" \
    $name [llength $chain] $distance $arrival $target $offset [expr {$arrival - $target}]]
}

detailed_placement
estimate_parasitics -placement

# The SRAM inputs meet their hold through the early macro clock, and the hold budget allows no buffer on
# them. With both corners loaded the repair here still buffered some, so the nets into the macros' input
# pins are kept from buffering from here on.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}

# timing repair against the re-read constraints, setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
