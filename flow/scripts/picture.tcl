source $::env(FLOW_DIR)/scripts/util.tcl

load_checkpoint $build_dir/4_place.odb

# A small picture of the placed level for the records, at a quarter of a micron a pixel
set picture_dir $::env(PICTURE_DIR)
file mkdir $picture_dir
proc draw {} {
  global picture_dir level
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  save_image -resolution 0.25 $picture_dir/${level}_place.png
  gui::hide
}
gui::show "draw" false
