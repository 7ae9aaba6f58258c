# Layout picture

# Read the database named by LAYOUT_ODB
read_db $::env(LAYOUT_ODB)

# Microns a pixel, 2.5 unless LAYOUT_RESOLUTION says otherwise
set ::layout_resolution 2.5
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
  set ::layout_resolution $::env(LAYOUT_RESOLUTION)
}

# Draw cells, macros, pins and keep-outs, and write LAYOUT_IMAGE
# save_image draws only in an open window, so the drawing runs inside
# gui::show, which closes the window again when it is done.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::layout_resolution $::env(LAYOUT_IMAGE)
} false
