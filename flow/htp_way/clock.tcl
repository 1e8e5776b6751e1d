# CLOCK ROUTING
# Trunks run above the local wiring of M2 and M3.
set clock_layers M4-M6

# Clock wires are estimated on M5, where the trunks run. The platform's mean of all layers takes
# 51 ohm/um, M5 has 19.
set clock_wire_layer M5

# CLOCK TREE
# One tree from the clk pin at the middle of the spine edge to the flops and the four macros. Skew is
# bounded by the 30 ps that sign-off allows between a port's register and the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 30

proc build_clock_trees {} {
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $::clock_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew $::clock_skew_limit
}
