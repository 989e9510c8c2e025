# Placement: global, port buffers, electrical repair, detailed
source flow/design.tcl

open_stage pdn

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
# buffer_ports leaves out the inputs under case analysis, and sign-off wants
# a buffer behind every port.
foreach name $case_ports {
  insert_buffer -net $name -buffer_cell $port_buffer -buffer_name ${name}_buffer -net_name ${name}_buffered
}
# Limits keep a tenth in hand, since legalization still moves cells.
repair_design -slew_margin 10 -cap_margin 10

adopt_region_cells
detailed_placement
check_placement

estimate_parasitics -placement
save_stage place

# Reports
report_slack $build/place/timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/place/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/limits.rpt
report_design_area > $build/place/area.rpt
