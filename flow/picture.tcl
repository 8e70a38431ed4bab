# Picture of a level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Hide the supply grid and draw cells in detail; display settings take effect
# only inside the viewer.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PNG)
} false
puts "picture: $::env(PNG)"
