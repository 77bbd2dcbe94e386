# router violations left by the last routing of the database (the router's own run or an ECO round)
# are mended by taking out the wires of the nets that each violation names and routing them again;
# the last report written here is the final state of the layout
read_db $::env(REPAIR_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

proc violation_nets {report} {
  set nets {}
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set named 0
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
          incr named
        }
      }
      if {$named == 0} {
        utl::error FLW 972 "a violation in $report names no net: $line"
      }
    }
  }
  close $stream
  return [list $count [dict keys $nets]]
}

# the reports in the order that they were written; a round that found nothing may have written none
set report ""
foreach candidate $::env(REPAIR_REPORTS) {
  if {[file exists $candidate]} {
    set report $candidate
  }
}
if {$report eq ""} {
  utl::error FLW 974 "no router report among $::env(REPAIR_REPORTS)"
}
lassign [violation_nets $report] count names
utl::info FLW 970 "$count router violations in $report"

# the first round routes on from the wires as they are, which closes knots that the router's own run left
# open; later rounds take out the named nets' wires first
set round 0
while {$count > 0 && $round < 3} {
  incr round
  set block [ord::get_db_block]
  if {$round == 1} {
    set report $::env(REPAIR_REPORT)
    close [open $report w]
    detailed_route -output_drc $report -verbose 1
    lassign [violation_nets $report] count names
    utl::info FLW 971 "round $round: routed on from the wires, $count router violations left"
    continue
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 973 "net $name of $report is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::env(REPAIR_REPORT)
  close [open $report w]
  detailed_route -output_drc $report -verbose 1
  lassign [violation_nets $report] count names
  utl::info FLW 971 "round $round: nets rerouted, $count router violations left"
}

if {$round == 0} {
  file copy -force $report $::env(REPAIR_REPORT)
}
write_db $::env(REPAIR_OUTPUT)
