# timing ECO on the routed database, one corner a session, because a session with both corners mixes
# their latencies on the generated clk_cfg: hold is repaired at the fast corner, setup at the slow one.
# Where the corner's check is met, the database is written unchanged.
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

set check $::env(ECO_CHECK)
set side [expr {$check eq "hold" ? "-min" : "-max"}]
set before [worst_slack $side]
utl::info FLW 960 [format "routed, %s corner: %s slack %.1f ps" $::env(ECO_CORNER) $check $before]

if {$before < 0} {
  # one round: repair on the extracted wires, legalize, then reroute only the nets whose pins moved
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  if {$check eq "hold"} {
    # hold repair stops short on long chains of buffers, so it gets a few rounds
    for {set round 0} {$round < 3 && [worst_slack -min] < 0} {incr round} {
      repair_timing -hold -hold_margin 2
    }
  } else {
    repair_timing -setup -setup_margin 0
  }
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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_$::env(ECO_CORNER)_drc.rpt -verbose 1
  extract
  utl::info FLW 961 [format "after the ECO on %d nets: %s slack %.1f ps" [dict size $touched] $check [worst_slack $side]]
}
write_db $::env(ECO_OUTPUT)
