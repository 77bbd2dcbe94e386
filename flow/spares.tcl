# spare clusters and revision cells on free sites, fixed before the main global placement; the rough
# placement before it tells where each clock domain's registers and the tracker and arbiter lie
source [file join [file dirname [info script]] spare_cells.tcl]
set block [ord::get_db_block]
if {![dict size [spare_clusters $block]] && ![dict size [revision_pairs $block]]} {
  utl::warn FLW 1010 "spares: the netlist holds no spare cluster and no revision cell, so none is placed"
  return
}
set sites_file [file join $::env(RESULTS_DIR) 3_1_spare_sites.txt]
set places_file [file join $::env(RESULTS_DIR) 3_1_spare_places.txt]
set spare_report [file join $::env(REPORTS_DIR) spare_placement.txt]
set stream [open $sites_file w]

# region sides: one cluster per 20 um square of rows, one per 10 um square among the tracker and arbiter
puts $stream "region core 20.0\nregion loop 10.0"
# the channels along a macro's pin edge and under the die's pins hold a port register and its buffer for
# each pin, or the select logic and about five hold buffers for each macro input
puts $stream "setting channel_um 5.0"
puts $stream "setting bin_um 2.0"

# outline and rows
set core [$block getCoreArea]
set die [$block getDieArea]
puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax] [$block getDbUnitsPerMicron]"
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  puts $stream "row $x $y [$row getSiteCount] [$row getSpacing] [[$row getSite] getHeight] [$row getOrient]"
}
set site_width [[lindex [$block getRows] 0] getSpacing]

# macros with their halos and the edge that their pins face, and the fixed cells
set unit [$block getDbUnitsPerMicron]
set halo [odb::dbStringProperty_find $block vru_macro_halo]
if {$halo eq "NULL"} {
  utl::error FLW 1002 "the design holds no macro halo; the floorplan records it"
}
lassign [$halo getValue] halo_x halo_y
set halo_x [expr {round($halo_x * $unit)}]
set halo_y [expr {round($halo_y * $unit)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[[$inst getMaster] isBlock]} {
    set votes {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        continue
      }
      set near [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $near] 0]
      dict incr votes $edge
    }
    set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    puts $stream "macro $corners $halo_x $halo_y $edge"
  } elseif {[$inst isFixed]} {
    puts $stream "fixed $corners"
  }
}

# pins on the die edges
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $stream "pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
}

# clock behind a net: clk_core or clk_lnk at their ports, clk_cfg behind the divider's clock mux
set ::spare_clock_of {}
proc spare_clock {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $::spare_clock_of $net]} {
    return [dict get $::spare_clock_of $net]
  }
  set clock ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk_core clk_lnk}} {
      set clock [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$clock ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match *u_clk_mux [$driver getName]]} {
      set clock clk_cfg
    } elseif {[string match ICG* $master]} {
      set clock [spare_clock [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set clock [spare_clock [[$driver findITerm A] getNet]]
    }
  }
  dict set ::spare_clock_of $net $clock
  return $clock
}

proc spare_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers by kind: the tracker's and the arbiter's, then by clock
foreach inst [$block getInsts] {
  if {![spare_flop $inst] || [is_spare $inst]} {
    continue
  }
  if {[regexp {^u_(tracker|arbiter)\.} [$inst getName]]} {
    set kind loop
  } else {
    set kind [dict get {clk_core core clk_lnk lnk clk_cfg cfg "" core} [spare_clock [[$inst findITerm CLK] getNet]]]
  }
  puts $stream "register [join [spare_centre $inst]] $kind"
}

# clusters and their cells; each cluster's gate takes the clock that its kind names
set clusters [spare_clusters $block]
dict for {cluster cells} $clusters {
  set kind [spare_kind $cluster]
  set gates [lmap inst $cells {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  if {[llength $gates] != 1} {
    utl::error FLW 1003 "spare cluster [spare_name $cluster] holds [llength $gates] clock gates, not one"
  }
  set clock [spare_clock [[[lindex $gates 0] findITerm CLK] getNet]]
  set wanted [dict get {core clk_core loop clk_core lnk clk_lnk cfg clk_cfg} $kind]
  if {$clock ne $wanted} {
    utl::error FLW 1004 "spare cluster [spare_name $cluster] is clocked from '$clock', not from $wanted"
  }
  puts $stream "cluster $cluster $kind"
  foreach inst $cells {
    puts $stream "cell $cluster [$inst getName] [expr {[[$inst getMaster] getWidth] / $site_width}]"
  }
}

# each revision pair beside the register that its bit reaches through the read path
proc spare_register {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[spare_flop $inst]} {
          return $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}
dict for {bit pair} [revision_pairs $block] {
  set register ""
  foreach tie $pair {
    foreach iterm [$tie getITerms] {
      if {$register eq "" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set register [spare_register [$iterm getNet]]
      }
    }
  }
  if {$register eq ""} {
    utl::error FLW 1005 "revision bit $bit reaches no register"
  }
  puts $stream "pair $bit [join [spare_centre $register]] [$register getName]"
  foreach inst $pair {
    puts $stream "cell $bit [$inst getName] [expr {[[$inst getMaster] getWidth] / $site_width}]"
  }
}
close $stream

# the regions and sites are found by a helper that stops with 3 where the counts differ
file delete -force $places_file
set status [catch {exec python3 [file join [file dirname [info script]] spare_regions.py] $sites_file $places_file $spare_report} message]
if {$status && !([lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 3)} {
  utl::error FLW 1006 "spare regions: $message"
}

# the netlist must hold one cluster of each kind for each region found
set counts {}
set mismatch 0
set stream [open $places_file]
set places {}
while {[gets $stream line] >= 0} {
  set words [split $line " "]
  if {[lindex $words 0] eq "count"} {
    lassign $words - kind regions present
    lappend counts "$kind $regions (netlist $present)"
    if {$regions != $present} {
      set mismatch 1
    }
  } elseif {[lindex $words 0] eq "place"} {
    lappend places [lrange $words 1 end]
  }
}
close $stream
if {$mismatch} {
  utl::error FLW 1007 "spare clusters needed: [join $counts {, }]; see $spare_report"
}

foreach place $places {
  lassign $place name x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
set loose 0
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [$inst getPlacementStatus] ne "FIRM"} {
    incr loose
  }
}
if {$loose} {
  utl::error FLW 1008 "$loose spare or revision cells found no site"
}
utl::info FLW 1009 "spares: [dict size $clusters] clusters and [dict size [revision_pairs $block]] revision pairs fixed,\
  [llength $places] cells; regions [join $counts {, }]"
