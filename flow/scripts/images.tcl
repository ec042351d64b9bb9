# Layout pictures of a stage

# Run with IMAGE_DB (an .odb) and IMAGE_PREFIX set. The views are saved from the GUI,
# which openroad starts offscreen for them.
read_db $::env(IMAGE_DB)

proc save_views {prefix} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set pixels [expr {[info exists ::env(IMAGE_HEIGHT)] ? $::env(IMAGE_HEIGHT) : 1600}]
  set resolution [expr {$height / double($pixels)}]
  gui::fit

  # Show cells, macros and pins
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution ${prefix}_placement.png
  puts "Saved ${prefix}_placement.png"

  # Show the supply grid
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  save_image -resolution $resolution ${prefix}_power.png
  puts "Saved ${prefix}_power.png"

  # Show the signal and clock wiring
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $resolution ${prefix}_wiring.png
  puts "Saved ${prefix}_wiring.png"

  # Show the estimated routing demand and the cell density
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution $resolution ${prefix}_rudy.png
  puts "Saved ${prefix}_rudy.png"
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $resolution ${prefix}_density.png
  puts "Saved ${prefix}_density.png"
}

gui::show "save_views $::env(IMAGE_PREFIX)" false
