# ECO ROUNDS
# Rounds of repair on extracted wires after detailed routing.
set eco_rounds 2
