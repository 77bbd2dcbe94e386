# timing view of one corner, and the abstract once; one corner a session, so the fast view keeps its own delays
read_db $::env(VIEW_DB)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# the parasitics that sign-off extracted at this corner, read before the constraints so that the port
# budgets count from the extracted clock arrivals
read_spef $::env(VIEW_SPEF)

# no driving cell is counted into the arcs, or the clock port's would add to every one of them
set ::vru_views_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name vru_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
