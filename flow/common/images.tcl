# LAYOUT PICTURES
# Called through gui::show from a batch session; writes PNG files named
# LRE_IMAGE_STEM_*.png.
set stem $::env(LRE_IMAGE_STEM)
# The viewer leaves out cells smaller than a pixel, so the scale is fixed at
# 0.15 um a pixel whatever the die size.
set resolution 0.15

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -resolution $resolution ${stem}_placement.png

gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -resolution $resolution ${stem}_grid.png

if {[info exists ::env(LRE_IMAGE_CONGESTION)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution $resolution ${stem}_congestion.png
}
