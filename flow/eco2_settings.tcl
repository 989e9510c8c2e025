# Settings of the metal-only ECO on revision B, over the compact ones
source flow/design.tcl

# The ECO may change Metal1 to Metal3 and their vias. Metal4, Metal5,
# TopMetal1 and the vias above Metal3 are held, since the clock trunks run
# there and their wiring sets the hand-off Liberty's clock arcs.
set eco2_layers Metal1-Metal3
set eco2_held_layers {Metal4 Metal5 TopMetal1}

# New wires keep this far from the clock trees' wires, beyond the minimum
# spacing, so that their coupling leaves the clock arcs of the hand-off model
# as they were.
set eco2_clock_clearance 0.6
set eco2_pin_reach 2.0

# Largest fanout that a new load may take on a routed net, the Liberty limit
# of the cells
set max_fanout 8
