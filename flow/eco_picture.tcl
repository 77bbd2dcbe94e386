# openroad -exit eco_picture.tcl, with PICTURE_DEF, PICTURE_NETS, PICTURE_CELLS, PICTURE_FILE and
# PLATFORM_DIR set (QT_QPA_PLATFORM=offscreen): a metal change's nets and rewired cells over the layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# the other wiring is left out so that the changed nets show over the cells
proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name [split [string trim $::env(PICTURE_NETS)]] {
    gui::highlight_net $name 0
  }
  foreach name [split [string trim $::env(PICTURE_CELLS)]] {
    gui::highlight_inst $name 1
  }
  save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}] $::env(PICTURE_FILE)
}
gui::show draw false
