# CLOCK ROUTING
# Trunks run in the channels on M4 to M6 and cross the partitions on M7.
set clock_layers M4-M7

# Clock wires are estimated on M5, where the trunks run up the gaps. The platform's mean of all layers
# takes 51 ohm/um, M5 has 19.
set clock_wire_layer M5

# CLOCK TREES
# clk reaches the eight partitions' clk pins and the top's flops from the middle of the south edge. The
# partitions' own insertion delay comes with their timing views, and the tree balances the top's flops
# against it. hclk reaches the AHB slave through the test clock mux, and tck the TAP.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 30

proc build_clock_trees {} {
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $::clock_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew $::clock_skew_limit
}
