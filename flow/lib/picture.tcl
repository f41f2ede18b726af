# layout picture

# open the placed database, then draw it in the offscreen window
# save_image renders only from inside the window's event loop, so this file sources itself there.
if {![info exists ::picture_window]} {
  source flow/rbd/setup.tcl
  read_db $build_dir/3_place.odb
  set ::picture_window 1
  gui::show "source flow/lib/picture.tcl" false
} else {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Blockages/*" visible true
  save_image -width 560 runs/place.png
}
