# openroad -exit spare_picture.tcl, with PICTURE_DEF, PICTURE_FILE (.png or .jpg) and PLATFORM_DIR set
# (QT_QPA_PLATFORM=offscreen): the spare clusters and the revision cells over the placed cells
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# wires are left out so that the cells show; each kind of cluster takes a highlight colour of its own
proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach {pattern group} {{^gen_spare_core} 0 {^gen_spare_loop} 1 {^gen_spare_lnk} 2 {^gen_spare_cfg} 3 {^u_cfg\.u_revision} 4} {
      if {[regexp $pattern $name]} {
        gui::highlight_inst $name $group
      }
    }
  }
  save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}] $::env(PICTURE_FILE)
}
gui::show draw false
