# Top layout picture

# Open the database and rerun this script inside the layout viewer
if {![gui::enabled]} {
  read_db $::env(PICTURE_DB)
  gui::show "source [info script]" false
  exit
}

# Show the routed top with its signal wires, then stop
if {[info exists ::env(PICTURE_ROUTED)]} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.25 $::env(PICTURE_FILE)
  puts "Wrote $::env(PICTURE_FILE)"
  return
}

# Show the cells, macros and clock trunk without supply wires
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 0.25 $::env(PICTURE_FILE)
puts "Wrote $::env(PICTURE_FILE)"
