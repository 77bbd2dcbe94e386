foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_INPUT)

set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_REPORT) w]

# the database escapes the brackets of a name that are not a bus index
proc find_object {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

# rewiring of the edit list
set edits [open $::env(ECO_EDITS)]
gets $edits header
if {$header ne "instance,pin,net"} {
  utl::error FLW 990 "edit list $::env(ECO_EDITS) has no instance,pin,net header"
}
set touched {}
set cells {}
set rewired 0
while {[gets $edits line] >= 0} {
  if {[llength [split $line ,]] != 3} {
    utl::error FLW 991 "unparsed edit: $line"
  }
  lassign [split $line ,] inst_name pin net_name
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 992 "instance $inst_name of the edit list is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 993 "instance $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    set old_name [$old getName]
    dict set touched $old_name $old
    $iterm disconnect
  }
  set new_name -
  if {$net_name ne ""} {
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
      if {[string first $prefix $net_name] != 0} {
        utl::error FLW 994 "net $net_name is not in the layout, and a new net must start with $prefix"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    if {[$net isSpecial]} {
      utl::error FLW 995 "net $net_name is special wiring"
    }
    $iterm connect $net
    set new_name [$net getName]
    dict set touched $new_name $net
  }
  dict set cells [$inst getName] $inst
  puts $report "rewired [$inst getName]/$pin $old_name -> $new_name"
  incr rewired
}
close $edits

# The flow's dont_touch is cleared on the rewired cells and their nets only.
foreach inst [dict values $cells] {
  $inst setDoNotTouch 0
}
foreach net [dict values $touched] {
  $net setDoNotTouch 0
}

# nets left without a pin go, the other touched nets lose their wiring
set removed 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts $report "removed net $name"
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed
  }
}
foreach name [lsort [dict keys $touched]] {
  puts $report "touched $name"
}
write_def $::env(ECO_EDITED)

# Scratch session. Every other routed net is held as special wiring, shape for shape, so that the router
# routes the touched nets alone and can neither move nor rip up a neighbour; the incremental router
# otherwise also moves nearby signal wires and clock trunks.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 996 "held $held nets as special wiring, routing [dict size $touched] touched nets"

source $::env(FLOW_DIR)/fastroute.tcl
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
write_def $::env(ECO_SCRATCH)

utl::info FLW 997 [format "metal ECO: %d pins rewired on %d cells, %d nets touched, %d removed" \
  $rewired [dict size $cells] [dict size $touched] $removed]
puts $report [format "summary cells %d touched %d removed %d" [dict size $cells] [dict size $touched] $removed]
close $report
