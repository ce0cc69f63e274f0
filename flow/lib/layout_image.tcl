proc save_layout_image {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}

# Display controls work only inside the GUI, which runs offscreen here, so the
# picture is taken by a procedure that gui::show runs.
read_db $::env(IMAGE_ODB)
gui::show save_layout_image false
