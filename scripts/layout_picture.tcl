# Reads a level's LEFs and DEF and saves a picture of the layout.
# Variables from the environment: DEF, PICTURE, LEFS (space separated), WIDTH (pixels) and
# HIDE_LAYERS (layers left out, space separated).

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Display controls are given to save_image, since the session has no window. All else stays as the
# viewer shows it by default.
set controls {}
if {[info exists ::env(HIDE_LAYERS)]} {
  foreach layer $::env(HIDE_LAYERS) {
    lappend controls [list Layers/$layer false]
  }
}
set options {}
foreach control $controls {
  lappend options -display_option $control
}
save_image -width $::env(WIDTH) {*}$options $::env(PICTURE)
