# timing ECO on the routed database, one corner a session, because a session with both corners mixes
# their latencies on the generated clk_cfg: clock-path slew and setup are repaired at the slow corner,
# hold at the fast one. Where the session's check is met, the database is written unchanged.
foreach lib $::env(ECO_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/extract.tcl
extract
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
set_propagated_clock [all_clocks]

# cells as placed, to find what a repair changed
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# legalize, then reroute only the nets whose pins moved or changed cell
proc reroute_changed {cells} {
  detailed_placement
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched $net 1
        }
      }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_$::env(ECO_CHECK)_drc.rpt -verbose 1
  extract
  return [dict size $touched]
}

# clock nets whose worst pin is over the target: {slew net driver-instance} each, worst first
proc clock_nets_over {target} {
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      continue
    }
    set worst 0.0
    set driver ""
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
      if {[get_property $pin direction] eq "output"} {
        set driver [get_full_name [get_cells -of_objects $pin]]
      }
    }
    if {$worst > $target} {
      lappend rows [list $worst [$net getName] $driver]
    }
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# one step up the buffer ladder in the cell's own Vt; the empty string where there is none
set buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc larger_buffer {master} {
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size vt]} {
    return ""
  }
  set step [lsearch -exact $::buffer_ladder $size]
  foreach next [lrange $::buffer_ladder [expr {$step + 1}] end] {
    if {[[ord::get_db] findMaster ${next}_$vt] ne "NULL"} {
      return ${next}_$vt
    }
  }
  return ""
}

proc replace_kept {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [string map {\\ {}} [$inst getName]] $master
  $inst setDoNotTouch $kept
}

set check $::env(ECO_CHECK)
if {$check eq "clock"} {
  # The constraints allow 60 ps on every clock pin. On release 2.4's layout this extraction read within
  # 2.3 ps of sign-off's on every clock net but one long wire with a single load (14.5 ps under), which
  # the clock tree stage splits, so each clock net is held to 54 ps here. Buffers are sized up one step a
  # round, the skew chains' and delay stages' too, since their offsets move by a few ps at most. Clock
  # gates, spare cells and the largest buffers keep their cells and are reported.
  set target 54.0
  set block [ord::get_db_block]
  set nets [clock_nets_over 0.0]
  set over [lmap row $nets {expr {[lindex $row 0] > $target ? $row : [break]}}]
  utl::info FLW 962 [format "routed, slow corner: %d clock nets over %.0f ps, worst %.1f ps on %s" [llength $over] \
    $target {*}[lrange [lindex $nets 0] 0 1]]
  for {set round 1} {$round <= 4 && [llength $over]} {incr round} {
    set cells [placed_cells]
    global_route -start_incremental
    set resized 0
    foreach row $over {
      lassign $row slew name driver
      set inst [$block findInst [string map {[ \\[ ] \\]} $driver]]
      set larger ""
      if {$inst ne "NULL" && ![string match gen_spare_* $driver]} {
        set larger [larger_buffer [[$inst getMaster] getName]]
      }
      if {$larger eq ""} {
        utl::warn FLW 963 [format "clock net %s: %.1f ps, its driver %s cannot be sized up" $name $slew \
          [expr {$driver eq "" ? "a port" : $driver}]]
        continue
      }
      replace_kept $inst $larger
      incr resized
    }
    if {$resized == 0} {
      global_route -end_incremental
      break
    }
    set nets [reroute_changed $cells]
    set over [clock_nets_over $target]
    utl::info FLW 964 [format "clock slew round %d: %d cells resized, %d nets rerouted, %d clock nets over %.0f ps" \
      $round $resized $nets [llength $over] $target]
  }
  foreach row $over {
    utl::warn FLW 965 [format "clock net %s: %.1f ps over the %.0f ps target after the ECO" [lindex $row 1] \
      [lindex $row 0] $target]
  }
} else {
  set side [expr {$check eq "hold" ? "-min" : "-max"}]
  set before [worst_slack $side]
  utl::info FLW 960 [format "routed, %s corner: %s slack %.1f ps" $::env(ECO_CORNER) $check $before]
  if {$before < 0} {
    # one round: repair on the extracted wires, then legalize and reroute
    set cells [placed_cells]
    global_route -start_incremental
    if {$check eq "hold"} {
      # hold repair stops short on long chains of buffers, so it gets a few rounds
      for {set round 0} {$round < 3 && [worst_slack -min] < 0} {incr round} {
        repair_timing -hold -hold_margin 2
      }
    } else {
      repair_timing -setup -setup_margin 0
    }
    set nets [reroute_changed $cells]
    utl::info FLW 961 [format "after the ECO on %d nets: %s slack %.1f ps" $nets $check [worst_slack $side]]
  }
}
write_db $::env(ECO_OUTPUT)
