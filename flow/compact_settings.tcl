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
