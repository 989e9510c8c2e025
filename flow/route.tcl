# Detailed route
source flow/design.tcl

set ::clock_tree_built 1
open_stage grt

# Decap and fill cells
# Both go into the rows ahead of the router, which then keeps its wires clear
# of them. Added after routing, decap breaks the kit's rule M1.b. Decap takes
# every gap that it fits, since it brings Metal1 and Activ up towards the
# kit's density rules, which the plain fill cells alone miss.
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement

detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

# Antennas left by the router
check_antennas -report_file $build/route/antenna.rpt

save_stage route
