# CLOCK ROUTING
# Trunks run above the local wiring of M2 and M3.
set clock_layers M4-M6

# Clock wires are estimated on M5, where the trunks run. The platform's mean of all layers takes
# 51 ohm/um, M5 has 19.
set clock_wire_layer M5
