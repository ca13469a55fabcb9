# Layout picture view

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Show cells, macros and pins; hide supply wiring and fill
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Colour the units apart
gui::set_display_controls "Misc/Module view" visible true

save_image -resolution $::env(FBC_PICTURE_RESOLUTION) $::env(FBC_PICTURE)
