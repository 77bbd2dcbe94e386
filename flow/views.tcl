# timing view of one corner, and the abstract once; one corner a session, so the fast view keeps its own delays
read_db $::env(VIEW_DB)

# This timer passes no rising edge through the kit's clock gate while ENA or SE is held at 1, and ENA of each
# spare cluster's gate is on a tie cell. The pin is cut in this session, so that the model keeps the arcs of
# the registers behind it as sign-off times them, after the flow's dont_touch is cleared here.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set names SE
  if {[regexp {^gen_spare_.*u_icg$} [string map {\\ {}} [$inst getName]]]} {
    lappend names ENA
  }
  $inst setDoNotTouch 0
  foreach name $names {
    set pin [$inst findITerm $name]
    if {[$pin getNet] ne "NULL"} {
      [$pin getNet] setDoNotTouch 0
      $pin disconnect
    }
  }
}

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
