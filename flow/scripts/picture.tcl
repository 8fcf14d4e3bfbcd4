source $::env(FLOW_DIR)/scripts/util.tcl

# A small picture of a level for the records, at 0.3 um a pixel: the placed
# database, or the final one with its wires.
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set database [dict get {place 4_place.odb final 6_final.odb} $stage]
load_checkpoint $build_dir/$database

set picture_dir $::env(PICTURE_DIR)
file mkdir $picture_dir
proc draw {} {
  global picture_dir level stage
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$stage eq "final"} {
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/*" visible false
  }
  save_image -resolution 0.3 $picture_dir/${level}_$stage.png
  gui::hide
}
gui::show "draw" false
