# Congestion of the globally routed design: its overflow after each round of
# a fresh global route, and the tightest area where the layout tool tells it
source flow/design.tcl

set ::clock_tree_built 1
open_stage grt slow
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
if {[llength [info procs report_tightest_area]]} {
  report_tightest_area $build/grt/crowded.rpt
}
global_route -verbose -congestion_report_file $build/grt/overflow.rpt -congestion_report_iter_step 1
