# Final database, netlist and reports on extracted wires
source flow/design.tcl

set ::clock_tree_built 1
open_stage route
check_placement

# Wiring as the router's checker sees it
detailed_route -check_only -output_drc $build/final/drc.rpt
check_antennas -report_file $build/final/antenna.rpt

save_stage final
write_verilog -remove_cells [concat $decap_cells $fill_cells] $build/final/$design.v

# Timing on extracted wires
# The extraction drops the router's patches from the database, so it comes
# after the database is written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
report_slack $build/final/timing.rpt
report_reset_timing $build/final/reset.rpt
report_clock_tree $build/final/clock.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -corner slow > $build/final/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -corner fast > $build/final/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final/limits.rpt
report_design_area > $build/final/area.rpt
