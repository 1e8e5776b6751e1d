# CLOCK ROUTING
# Trunks run in the channels on M4 to M6 and cross the partitions on M7.
set clock_layers M4-M7

# Clock wires are estimated on M5, where the trunks run up the gaps. The platform's mean of all layers
# takes 51 ohm/um, M5 has 19.
set clock_wire_layer M5
