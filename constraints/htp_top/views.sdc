set htp_mode flow

# The timing views leave out the drivers at the inputs, which would else be counted into every arc.
# htp_top.sdc sets them in every mode, so set_driving_cell is stood down while it is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] htp_top.sdc]
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
