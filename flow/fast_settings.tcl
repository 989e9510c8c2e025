# Layout settings of the 160 MHz speed grade, oshun_cpd_fast, over those of
# the low-power level, whose outline, pin plan, regions, spare plan and spare
# gates it keeps

source flow/lp_settings.tcl
set limits_file signoff/oshun_cpd_fast.limits.toml

# Floorplan
# The lanes' quadrants stay those of the low-power level (460.8 um wide),
# although synthesis at 6.25 ns gives each lane about 250 more cells, so
# that the spare groups' sites stay outside every region.
set fixed_lane_width 460.8
