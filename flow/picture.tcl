read_db $::env(LAYOUT_DB)

# PLACEMENT VIEW
# Macros, cells, pins and signal wires without the power grid, drawn by the GUI without a window.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::fit
  save_image -resolution $::env(PICTURE_UM_PER_PIXEL) $::env(PICTURE)
} false
