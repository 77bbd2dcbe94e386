source [file join [file dirname [info script]] spare_cells.tcl]

# spare and revision cells drive nothing, so dead-logic removal, tie repair, sizing and buffer removal
# would each take them; they and the nets that they drive are kept from the floorplan on, but for the
# spare flops' outputs, which the scan chains take and hold repair may buffer
set block [ord::get_db_block]
set cells 0
set nets 0
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  $inst setDoNotTouch 1
  incr cells
  if {[string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr nets
    }
  }
}
utl::info FLW 1001 "spares: $cells spare and revision cells and $nets nets kept"

# the macros' placement halo, which the later stages' settings no longer hold, goes with the design
odb::dbStringProperty_create $block vru_macro_halo $::env(MACRO_PLACE_HALO)
