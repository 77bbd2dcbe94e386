# timing ECO on the routed database; it changes nothing where setup and hold are met at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
extract
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 960 [format "routed: setup %.1f ps, hold %.1f ps" $setup $hold]

if {$setup < 0 || $hold < 0} {
  # one round: repair on the extracted wires, legalize, then reroute only the nets whose pins moved
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup_margin 0 -hold_margin 2
  detailed_placement
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched $net 1
        }
      }
    }
  }
  foreach net [dict keys $touched] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
  extract
  utl::info FLW 961 [format "after the ECO on %d nets: setup %.1f ps, hold %.1f ps" [dict size $touched] \
    [worst_slack -max] [worst_slack -min]]
}
write_db $::env(ECO_OUTPUT)
