# Global route, antenna repair and timing repair on the routes
source flow/design.tcl

set ::clock_tree_built 1
open_stage repair

# Layers
# Pin access crowds Metal1 and Metal2, so their capacity is cut most.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers

global_route -verbose -congestion_report_file $build/grt/congestion.rpt
estimate_parasitics -global_routing
report_slack $build/grt/timing_routed.rpt

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $build/grt/antenna.rpt

# Timing on the routes
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
save_stage grt

# Reports
report_slack $build/grt/timing.rpt
report_clock_tree $build/grt/clock.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -corner slow > $build/grt/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -corner fast > $build/grt/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/grt/limits.rpt
report_design_area > $build/grt/area.rpt
