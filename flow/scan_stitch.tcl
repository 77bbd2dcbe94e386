# scan chains stitched by location after a first global placement
set block [ord::get_db_block]
set chains $::env(VRU_SCAN_CHAINS)

# the pins are fixed, so the stock step placed nothing yet
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# the spare clusters take their sites before the chains are stitched by location
source [file join [file dirname [info script]] spares.tcl]

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# clock domain: the clock port behind a flop's clock pin, through gates, buffers and the divider
proc clock_domain {flop} {
  set pending [list [[$flop findITerm CLK] getNet]]
  set seen {}
  set ports {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk_core clk_lnk}} {
        dict set ports [$bterm getName] 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      lappend pending [[$inst findITerm CLK] getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set ports [dict keys $ports]
  if {[llength $ports] != 1} {
    utl::error FLW 930 "[$flop getName] is clocked from '$ports', not from one clock port"
  }
  return $ports
}

# the flop that alone reads this one, directly or through one inverter; a synchronizer's first
# stage is followed by its second, so no chain can end on it
proc successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set loads [input_loads $net]
  if {[llength $loads] != 1} {
    return NULL
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    set inverted [[$inst findITerm Y] getNet]
    if {$inverted eq "NULL"} {
      return NULL
    }
    set loads [input_loads $inverted]
    if {[llength $loads] != 1} {
      return NULL
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
  }
  if {[is_flop $inst] && [[$load getMTerm] getName] eq "D"} {
    return $inst
  }
  return NULL
}

# flops by domain, the clk_cfg flops with clk_core
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict lappend flops [clock_domain $inst] $inst
  }
}

# units of flops that must stay in sequence
proc units_of {members} {
  set member {}
  foreach flop $members {
    dict set member $flop 1
  }
  set next {}
  set has_predecessor {}
  foreach flop $members {
    set follower [successor $flop]
    if {$follower ne "NULL" && [dict exists $member $follower]} {
      dict set next $flop $follower
      dict set has_predecessor $follower 1
    }
  }
  set units {}
  set taken {}
  foreach flop $members {
    if {[dict exists $has_predecessor $flop]} {
      continue
    }
    set unit {}
    while {$flop ne "" && ![dict exists $taken $flop]} {
      dict set taken $flop 1
      lappend unit $flop
      set flop [expr {[dict exists $next $flop] ? [dict get $next $flop] : ""}]
    }
    lappend units $unit
  }
  # a ring of followers has no head: cut it anywhere
  foreach flop $members {
    if {![dict exists $taken $flop]} {
      set unit {}
      while {$flop ne "" && ![dict exists $taken $flop]} {
        dict set taken $flop 1
        lappend unit $flop
        set flop [expr {[dict exists $next $flop] ? [dict get $next $flop] : ""}]
      }
      lappend units $unit
    }
  }
  return $units
}

# a flop of the configuration block: its clock passes the divider's flop
proc behind_divider {flop} {
  set pending [list [[$flop findITerm CLK] getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# a domain's units cut into vertical stripes of equal flop count; each chain runs up the west half
# of its stripe and down the east half, so it starts and ends near the south edge
proc order_chains {units count} {
  set total 0
  set keyed {}
  foreach unit $units {
    incr total [llength $unit]
    lappend keyed [list {*}[location [lindex $unit 0]] $unit]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set target [expr {double($total) / $count}]
  set stripes {}
  set stripe {}
  set filled 0
  foreach entry $keyed {
    lappend stripe $entry
    incr filled [llength [lindex $entry 2]]
    if {$filled >= $target * ([llength $stripes] + 1) && [llength $stripes] < $count - 1} {
      lappend stripes $stripe
      set stripe {}
    }
  }
  lappend stripes $stripe
  set orders {}
  foreach stripe $stripes {
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    # A chain must not start on a clk_cfg flop. Its scan input is timed from clk_core's port budget into
    # a clock behind the divider with clk_cfg's uncertainty, and on release 2.3's layouts such chain heads
    # left a few picoseconds between hold at FF and setup at SS. The lowest unit on clk_core leads instead.
    set lead [lsearch -exact [lmap entry $west {behind_divider [lindex $entry 2 0]}] 0]
    if {$lead > 0} {
      set west [linsert [lreplace $west $lead $lead] 0 [lindex $west $lead]]
    }
    set order {}
    foreach entry [concat $west $east] {
      lappend order {*}[lindex $entry 2]
    }
    lappend orders $order
  }
  return $orders
}

# the clk_lnk flops fill the last chains, which the constraints time on clk_lnk
set link_chains $::env(VRU_LINK_SCAN_CHAINS)
set orders [concat \
  [order_chains [units_of [dict get $flops clk_core]] [expr {$chains - $link_chains}]] \
  [order_chains [units_of [dict get $flops clk_lnk]] $link_chains]]

proc net_of_output {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# the RTL ties scan_out low; the tie's load nearest the port takes the chain's last flop instead
proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set load $bterm
  set current [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $current]
    if {$driver eq "NULL"} {
      utl::error FLW 931 "$port has no driver to replace"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      break
    }
    if {![string match BUF* $master]} {
      utl::error FLW 932 "$port is driven by $master, not by a tied buffer"
    }
    set load [[$driver getInst] findITerm A]
    set current [$load getNet]
  }
  $load disconnect
  $load connect $net
  if {![llength [input_loads $current]] && ![llength [$current getBTerms]]} {
    set tie [[driver_of $current] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $current
  }
}

# a flop whose output also leads to a clock (the divider) has that net counted as a clock path, where
# no hold buffer may go; its successor in the chain reads it through a buffer of its own instead
proc feeds_clock {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [input_loads [$output getNet]] {
            if {[[$load getMTerm] getName] eq "CLK"} {
              return 1
            }
          }
          lappend next [$output getNet]
        }
      }
    }
    set pending $next
  }
  return 0
}

# the spare flops are kept, so they are opened while their scan pins are joined
set kept {}
foreach order $orders {
  foreach flop $order {
    if {[$flop isDoNotTouch]} {
      lappend kept $flop
      $flop setDoNotTouch 0
    }
  }
}

set index 0
foreach order $orders {
  if {[behind_divider [lindex $order 0]]} {
    utl::error FLW 934 "scan chain $index would start on the clk_cfg flop [[lindex $order 0] getName]"
  }
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $net
  }
  set buffered 0
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    if {$buffered} {
      # dont_touch keeps the placer's buffer removal off it; hold buffers may still follow it
      set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
        -load_pins [get_pins "[string map {\\ {}} [$flop getName]]/SI"] -buffer_name scan_from_clock -net_name scan_from_clock]
    }
    set net [net_of_output [$flop findITerm QN]]
    set buffered [feeds_clock $flop]
  }
  drive_port "scan_out\[$index\]" $net
  utl::info FLW 933 "scan chain $index: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr index
}

foreach flop $kept {
  $flop setDoNotTouch 1
}
