# Placement: global, port buffers, electrical repair, detailed
source flow/design.tcl

open_stage pdn

# Reset and scan enable trees
# Left to repair, these nets became chains of buffers (26 stages and 5.5 ns
# on the core reset at the first placement), so each gets a balanced tree
# from its synchronizer or port, grouped by the scan stage's placement, which
# global placement then refines. The trees are marked untouchable, because
# repair otherwise takes them apart again (it restrung the first one into 20
# stages).
source flow/fanout_tree.tcl
build_fanout_tree [reset_tree_net u_core_reset] core_reset
build_fanout_tree [reset_tree_net u_reg_reset] reg_reset
build_fanout_tree [[[ord::get_db_block] findBTerm $scan_enable_port] getNet] scan_enable
# Cells made through the database join the supplies only here.
global_connect

global_placement -timing_driven -density $place_density
if {[info exists clock_gates_at_centroid] && $clock_gates_at_centroid} { source flow/clock_gate_centroids.tcl }

# Spare cells, at the levels that have them
if {[info exists spare_pitch]} {
  source flow/spares.tcl
}
if {[info exists spare_clock_gates] && $spare_clock_gates} { source flow/spare_gates.tcl }

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
# buffer_ports leaves out the inputs under case analysis, and sign-off wants
# a buffer behind every port.
foreach name $case_ports {
  insert_buffer -net $name -buffer_cell $port_buffer -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Limits keep a tenth in hand, since legalization still moves cells.
repair_design -slew_margin 10 -cap_margin 10

if {[info exists local_ties] && $local_ties} { source flow/tie_chains.tcl }
adopt_region_cells
detailed_placement
check_placement

estimate_parasitics -placement
save_stage place

# Reports
report_slack $build/place/timing.rpt
report_reset_timing $build/place/reset.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/place/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/limits.rpt
report_design_area > $build/place/area.rpt
