# Settings of the ECO stages, on top of the frozen flow's
source flow/design.tcl

# Hold repair
# The frozen paths keep at least 0.15 ns at this estimate, so a margin of
# 0.1 ns reaches only the new paths. It left 0.057 ns at sign-off's fast
# corner in the frozen flow.
set eco_hold_margin 0.1

# Largest fanout that a new sink may take on a routed net, as the Liberty
# limit of the cells
set max_fanout 8
