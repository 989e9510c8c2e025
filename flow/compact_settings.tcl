# Layout settings of the compact derivative, oshun_cpd_compact, over the
# frozen ones, by stage

# Floorplan
# 1.2:1 at 60% starting utilization, with the frozen level's area accounting
# and margins (derivation in the specification, section Compact derivative).
# The synthesis banks then start at x = 561.60 um, east of the test pins,
# and the southwest group takes 400 um of the south edge, which leaves a
# pocket for the stream's input registers at the west end of the banks.
set die_size {1451.52 1209.60}
set core_utilization 0.60
set comb_bank_west 540.0
set southwest_width 400.0
set lane_density 0.58
set pin_plan flow/compact_pin_plan.txt
set limits_file signoff/oshun_cpd_compact.limits.toml

# Placement
set place_density 0.68

# Spare cells (revision B)
# About 1% of the placed cells, in groups of 14 or 15 on a grid, finer over
# the southwest group. The box east of the southwest group is the global
# route's hot spot of release 2.0 (first-pass overflow at x = 302 to 504 um,
# y = 302 to 504 um). It gets no group, since every group adds ties and pins
# to its crowded vertical tracks.
set spare_pitch 210.0
set spare_southwest_pitch 180.0
set spare_group_width 30.0
set spare_macro_clearance 15.0
set spare_keepouts {southwest_hot_spot {300.0 300.0 510.0 510.0}}
