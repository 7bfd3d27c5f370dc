# Picture of the chip after a stage
set stage 5_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $::env(BUILD_DIR)/$stage.odb
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 2000 $::env(OUTPUT)
