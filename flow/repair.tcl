# Timing repair behind the clock tree: setup at the slow corner, hold at both
source flow/design.tcl

# The constraints are read with the tree built, so that clocks propagate
# and the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
open_stage cts
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin

# Power recovery by sizing, where the level's settings ask for it. Cells on
# paths with slack to spare are made smaller down to the margin, which keeps
# room for later metal changes once the wires are extracted.
if {[info exists recover_power_margin]} {
  repair_timing -recover_power 100 -setup_margin $recover_power_margin
  # Smaller drivers can break the slew limit again, which the power recovery
  # does not judge.
  repair_design -slew_margin 10 -cap_margin 10
}
# The hold margin covers what routing and extraction add to the short paths
# into the SRAMs, whose hold is about 1.1 ns at the slow corner.
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
estimate_parasitics -placement
save_stage repair

# Reports
report_slack $build/repair/timing.rpt
report_reset_timing $build/repair/reset.rpt
report_clock_tree $build/repair/clock.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -corner slow > $build/repair/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -corner fast > $build/repair/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/repair/limits.rpt
report_design_area > $build/repair/area.rpt
