foreach lib $::env(ECO_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_REPORT) w]

# the database escapes the brackets of a register's name that are not a bus index
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 980 "instance $name of the ECO plan is not in the database"
  }
  return $inst
}

proc is_output {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
}

proc pin_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![is_output $iterm]} {
      incr count
    }
  }
  return $count
}

# the wiring of the given nets is taken out and routed again
proc reroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC) -verbose 1
}

# routing state is kept from the routed layout, so that only the nets changed below are routed again
source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# leaves of the new cones: register outputs, released gates whose cones match, ports and constants
set leaf_net {}
set ties {}
foreach leaf $eco_leaves {
  lassign $leaf name kind first second
  switch $kind {
    reg -
    gate {
      set iterm [[find_inst $first] findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${prefix}[string map {[ _ ] _ . _ $ _} $first]_$second"]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        utl::error FLW 981 "port $first of the ECO plan is not in the database"
      }
      set net [$bterm getNet]
    }
    const {
      if {![dict exists $ties $first]} {
        set master [$db findMaster [expr {$first ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
        set tie [odb::dbInst_create $block $master "${prefix}tie$first"]
        set net [odb::dbNet_create $block "${prefix}const$first"]
        [$tie findITerm [expr {$first ? "H" : "L"}]] connect $net
        dict set ties $first $net
      }
      set net [dict get $ties $first]
    }
    default {
      utl::error FLW 982 "leaf $name of the ECO plan has no source: $kind"
    }
  }
  dict set leaf_net $name $net
}

# new cells and the nets between them
set new_net {}
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 983 "no master $master_name for $name"
  }
  foreach {pin net_name} $pins {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set new_net $net_name [odb::dbNet_create $block "${prefix}$net_name"]
    }
  }
}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lappend added $inst
  foreach {pin net_name} $pins {
    if {[dict exists $new_net $net_name]} {
      set net [dict get $new_net $net_name]
    } elseif {[dict exists $leaf_net $net_name]} {
      set net [dict get $leaf_net $net_name]
    } else {
      utl::error FLW 984 "net $net_name of $name is neither a leaf nor a new net"
    }
    [$inst findITerm $pin] connect $net
  }
}
foreach tie [dict values $ties] {
  foreach iterm [$tie getITerms] {
    if {[is_output $iterm]} {
      lappend added [$iterm getInst]
    }
  }
}

# the changed registers take their inputs from the new cones
set swept {}
set anchors {}
foreach sink $eco_sinks {
  lassign $sink inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  lappend swept [$iterm getNet]
  foreach driver [[$iterm getNet] getITerms] {
    if {[is_output $driver]} {
      dict set anchors $net_name [pin_centre [$driver getInst]]
    }
  }
  $iterm disconnect
  $iterm connect [dict get $new_net $net_name]
  puts $report "changed $inst_name/$pin"
}

# gates left without a load are removed, back to the first register or port
set removed {}
set touched {}
set gone {}
while {[llength $swept] > 0} {
  set swept [lassign $swept net]
  if {[dict exists $gone $net] || [$net isSpecial] || [load_count $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|ICG|fakeregfile|TAPCELL|DECAP|FILLER)} $master]} {
      continue
    }
    set dead 1
    foreach output [$inst getITerms] {
      if {[is_output $output] && [$output getNet] ne "NULL" && [load_count [$output getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![is_output $input] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend swept [$input getNet]
        dict set touched [[$input getNet] getName] 1
      }
    }
    lappend removed [list [$inst getName] $master {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    dict set gone $net 1
    odb::dbNet_destroy $net
  }
}
foreach entry $removed {
  puts $report "removed [join $entry { }]"
}

# A cell that feeds a changed register starts where the register's released driver stood. Every other
# new cell starts at the weighted mean of the cells it connects to, new ones by a few rounds of
# averaging; the cells that it drives weigh three times as much as its inputs, which pulls each cone
# toward the register that it feeds.
set position {}
set anchored {}
foreach inst $added {
  dict set position [$inst getName] {}
  foreach iterm [$inst getITerms] {
    if {[is_output $iterm] && [$iterm getNet] ne "NULL"} {
      set name [string range [[$iterm getNet] getName] [string length $prefix] end]
      if {[dict exists $anchors $name]} {
        dict set position [$inst getName] [dict get $anchors $name]
        dict set anchored [$inst getName] 1
      }
    }
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set total 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set weight [expr {[is_output $iterm] ? 3.0 : 1.0}]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $position [$neighbour getName]]} {
          set place [dict get $position [$neighbour getName]]
          if {$place eq {}} {
            continue
          }
        } else {
          set place [pin_centre $neighbour]
        }
        set sum_x [expr {$sum_x + $weight * [lindex $place 0]}]
        set sum_y [expr {$sum_y + $weight * [lindex $place 1]}]
        set total [expr {$total + $weight}]
      }
    }
    if {$total > 0} {
      dict set position [$inst getName] [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
    }
  }
}

# The fill is taken out and put back once the new cells are placed. Fill cells are named by row and
# site, so every gap that the ECO leaves alone gets the same cells under the same names again.
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set fill_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill_before
  }
}
remove_fillers

# every cell of the released layout is held while the new ones are legalized
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      dict set held [$inst getName] $inst
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [dict values $held] {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] px py
  puts $report [format "added %s %s %d %d moved %.2f um" [$inst getName] [[$inst getMaster] getName] $px $py \
    [expr {(abs($px - $x) + abs($py - $y)) / double([$block getDbUnitsPerMicron])}]]
}

# nets of the added and removed cells are routed again
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach sink $eco_sinks {
  set net [[[find_inst [lindex $sink 0]] findITerm [lindex $sink 1]] getNet]
  dict set touched [$net getName] 1
}
reroute [dict keys $touched]

# The new cells come from synthesis unsized, so setup is repaired on the extracted wires. Every cell of
# the released layout is marked dont_touch, so only the new cells are resized and only their nets are
# buffered; the released cells stay locked while the placer legalizes.
source $::env(FLOW_DIR)/extract.tcl
extract
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
utl::info FLW 986 [format "after routing the new cones: setup slack %.1f ps" [worst_slack -max]]
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
for {set round 1} {$round <= 3 && [worst_slack -max] < 0} {incr round} {
  set before {}
  foreach inst [$block getInsts] {
    if {[dict exists $added_names [$inst getName]]} {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    } else {
      $inst setDoNotTouch 1
    }
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  set released {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend released $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $released {
    $inst setPlacementStatus PLACED
  }
  set changed {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      dict set added_names $name 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set changed [[$iterm getNet] getName] 1
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  reroute [dict keys $changed]
  extract
  utl::info FLW 987 [format "repair round %d on %d nets: setup slack %.1f ps" $round [dict size $changed] [worst_slack -max]]
}
set added {}
foreach name [dict keys $added_names] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend added $inst
  }
}
foreach name [dict keys $touched] {
  puts $report "rerouted $name"
}

# fill and supply connections for the new cells
filler_placement $::env(ECO_FILL_CELLS)
set fill_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill_after
  }
}
global_connect

utl::info FLW 985 [format "ECO: %d cells added, %d removed, %d nets rerouted, fill cells %d before and %d after" \
  [llength $added] [llength $removed] [dict size $touched] $fill_before $fill_after]
puts $report [format "summary added %d removed %d rerouted %d fill %d %d" \
  [llength $added] [llength $removed] [dict size $touched] $fill_before $fill_after]
close $report
write_db $::env(ECO_OUTPUT)
