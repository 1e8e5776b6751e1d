# Reads a level's LEFs and DEF and saves a picture of the layout.
# Variables from the environment: DEF, PICTURE, LEFS (space separated), WIDTH (pixels).

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

save_image -width $::env(WIDTH) $::env(PICTURE)
