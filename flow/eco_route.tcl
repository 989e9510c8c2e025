# ECO detailed route: the wires of the changed nets, with the rest kept
source flow/eco_settings.tcl

set ::clock_tree_built 1
open_stage edit
check_placement

detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

check_antennas -report_file $build/route/antenna.rpt

save_stage route
