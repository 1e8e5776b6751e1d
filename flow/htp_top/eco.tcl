# ECO ROUNDS
# Rounds of repair on extracted wires after detailed routing.
set eco_rounds 2

# STRONGER DRIVERS
# The limit is 320 ps (the partitions' inputs 317.8 ps); the slews come from the extraction that
# sign-off uses, so a margin of 6% covers the timer's own spread. The target stands 35 ps under the
# limit because a net over a corridor gains up to 24 ps of slew from the partition's wires below it,
# which only the flat timing on the merged extraction sees (top-11: 296.6 to 320.2 ps). A net that
# no larger driver mends is buffered below the target too: 12% under the limit is 281.6 ps.
set drive_slew_ps    285
set drive_margin_pct 12
