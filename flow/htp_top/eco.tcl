# ECO ROUNDS
# Rounds of repair on extracted wires after detailed routing.
set eco_rounds 2

# STRONGER DRIVERS
# The limit is 320 ps (the partitions' inputs 317.8 ps); the slews come from the extraction that
# sign-off uses, so a margin of 6% covers the timer's own spread.
set drive_slew_ps    300
set drive_margin_pct 6
