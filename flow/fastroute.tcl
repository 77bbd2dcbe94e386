# M6 carries the power straps, which the global router already counts as obstructions; the platform's
# flat 25% reserve on top of them left M6 a few tracks short in the global route, where detailed
# routing closed without a violation, so M6 keeps 5%
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# packet buffer pin edges
# Each packet-buffer SRAM has about 200 pins along one 33.6 um edge, and its read data leaves across the
# macro pair to the lane select. Global routing planned the gcells along those edges beyond what detailed
# routing can fill, and pins there were left open, so the gcells within 1.5 um of each pin edge keep half
# of their horizontal tracks and a quarter of their vertical ones for the pins' own escapes. The flow sources
# this file at the floorplan, before the macros are placed, and again before global routing.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || [$inst getPlacementStatus] ne "LOCKED"} {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($micron)}]
  set top [expr {[$box yMax] / double($micron)}]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[$box xMax] / double($micron)}]
  } else {
    set edge [expr {[$box xMin] / double($micron)}]
  }
  set region [list [expr {$edge - 1.5}] $bottom [expr {$edge + 1.5}] $top]
  foreach layer {M4 M6} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.5
  }
  set_global_routing_region_adjustment $region -layer M5 -adjustment 0.25
}
