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

# Clock slew: the constraints hold every pin of a clock path to 60 ps. The placement estimate reads a
# clock net's slew up to 18 ps under the routed extraction on the gated banks' subtrees, so every net of
# the tree is held to 48 ps here by sizing its buffer up through the tree's own cells, and the routed ECO
# sizes what is still over. A net with a single load that the largest cell still leaves over, such as a
# long wire at the top of a tree, gets a buffer halfway, which delays everything below it alike. A net
# with several loads is not split onto a copy of its buffer, because each copy loads the net above and
# the splits climb to the clk_core root.
set clock_slew_target 48.0
set ::vru_clock_slew_buffers 0
set clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
                        BUFx24_ASAP7_75t_L}

proc pin_slew {iterm} {
  set slew [get_property [sta_pin $iterm] slew_max]
  expr {[string is double -strict $slew] ? $slew : 0.0}
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [pin_slew $iterm])}]
  }
  return $worst
}

proc repair_clock_slew {insts target sizes} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set resized 0
  set added 0
  set visits [dict create]
  set work $insts
  while {[llength $work]} {
    set inst [lindex $work 0]
    set work [lrange $work 1 end]
    set name [string map {\\ {}} [$inst getName]]
    dict incr visits $name
    set net [[$inst findITerm Y] getNet]
    set slew [net_slew $net]
    while {$slew > $target} {
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $sizes] - 1} {
        break
      }
      replace_cell $name [lindex $sizes [expr {$size + 1}]]
      estimate_parasitics -placement
      incr resized
      set slew [net_slew $net]
    }
    if {$slew <= $target} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [dict get $visits $name] > 3} {
      utl::warn FLW 955 [format "clock net %s: %.1f ps left over %.0f ps" [$net getName] $slew $target]
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] ok dx dy
    lassign [[lindex $loads 0] getAvgXY] ok lx ly
    incr added
    set serial [incr ::vru_clock_slew_buffers]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [sta_pin [lindex $loads 0]] \
      -location [list [expr {($dx + $lx) / 2.0 / $unit}] [expr {($dy + $ly) / 2.0 / $unit}]] \
      -buffer_name clock_slew_$serial -net_name clock_slew]
    set copy [$block findInst [get_full_name $buffer]]
    estimate_parasitics -placement
    lappend work $copy
    utl::info FLW 956 [format "clock net %s: %.1f ps after sizing, a buffer halfway to its load, %s" [$net getName] \
      $slew [$copy getName]]
  }
  return [list $resized $added]
}

set tree_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[string match clkbuf_* [$inst getName]] ? $inst : [continue]}}]]
lassign [repair_clock_slew $tree_buffers $clock_slew_target $clock_buffer_sizes] resized added
utl::info FLW 954 "clock slew: $resized sizing steps and $added buffers on [llength $tree_buffers] tree buffers"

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
lassign [repair_clock_slew [lmap buffer $delay_buffers {$block findInst $buffer}] $clock_slew_target \
  $clock_buffer_sizes] resized added
if {$resized + $added} {
  set core_mean [mean_clock_arrival clk_core slow]
  utl::info FLW 954 "clock slew: $resized sizing steps and $added buffers on the delay stages"
}
foreach buffer $delay_buffers {
  set_dont_touch $buffer
}
utl::info FLW 950 [format "clk_core registers: mean arrival %.1f ps at the slow corner after %d delay buffers below the trunk %s, %.1f needed" \
  $core_mean $delay_stages [$trunk getName] $needed]

# then each chain gets as many stages as its target asks for, and the last buffer's cell trims it; the
# chains use the tree's own LVT cells, so that their delay moves with the tree's from corner to corner
# and an offset set at the slow corner holds in proportion at the fast one
proc trim_last_buffer {chain sinks target masters slew_target} {
  set block [ord::get_db_block]
  set last [[$block findInst [lindex $chain end]] findITerm Y]
  set best {}
  set sharpest {}
  foreach master $masters {
    replace_cell [lindex $chain end] $master
    estimate_parasitics -placement
    set error [expr {[group_arrival $sinks] - $target}]
    set slew [net_slew [$last getNet]]
    if {$slew <= $slew_target && ($best eq "" || abs($error) < abs([lindex $best 0]))} {
      set best [list $error $master]
    }
    if {$sharpest eq "" || $slew < [lindex $sharpest 0]} {
      set sharpest [list $slew $master $error]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 957 [format "clock chain %s: no last buffer keeps its net within %.0f ps, the least is %.1f ps" \
      [lindex $chain end] $slew_target [lindex $sharpest 0]]
    set best [list [lindex $sharpest 2] [lindex $sharpest 1]]
  }
  return $best
}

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
  # the last buffer's cell is the one nearest the target among those that keep its net within the slew
  # target, or the one with the least slew where none does; where the strongest cells that the target
  # allows leave the group early, the chain gets one more stage, and the better of the two stands
  set tries {}
  while 1 {
    set trim [trim_last_buffer $chain $sinks $target $last_masters $clock_slew_target]
    lappend tries [list $stages {*}$trim]
    lassign $trim error master
    if {$error > -4.0 || [llength $tries] == 3} {
      break
    }
    remove_buffers {*}$chain
    incr stages
    set chain [build_chain $name $pins $stages $trunk_x $trunk_y $x $y]
  }
  set chosen [lindex [lsort -real -index 0 [lmap try $tries {list [expr {abs([lindex $try 1])}] {*}$try}]] 0]
  lassign $chosen size best_stages error master
  if {$best_stages != $stages} {
    remove_buffers {*}$chain
    set stages $best_stages
    set chain [build_chain $name $pins $stages $trunk_x $trunk_y $x $y]
  }
  replace_cell [lindex $chain end] $master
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

# the chains' nets and the SRAM gates' outputs are not repaired above; their worst estimate is reported
set chain_worst {0.0 none}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match skew_* [$inst getName]] || ([string match ICG* $cell] && [string match *_gate.u_cell [$inst getName]])} {
    set net [[$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]] getNet]
    set slew [net_slew $net]
    if {$slew > [lindex $chain_worst 0]} {
      set chain_worst [list $slew [$net getName]]
    }
  }
}
utl::info FLW 958 [format "clock slew: worst estimate on the chains and SRAM gates %.1f ps, on %s" {*}$chain_worst]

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
