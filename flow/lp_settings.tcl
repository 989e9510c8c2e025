# Layout settings of the low-power derivative, oshun_cpd_lp, over those of
# the compact derivative, whose outline, pin plan, regions and spare plan it
# keeps

source flow/compact_settings.tcl
set limits_file signoff/oshun_cpd_lp.limits.toml

# Placement
# Each clock gate goes to the centroid of its sinks after global placement,
# so that its gated branch is short.
set clock_gate_cell sg13g2_slgcp_1
set clock_gates_at_centroid 1

# A constant net that the placer buffered goes back to a tie at each load.
# One such net of 0.8 mm, the tie-high of the flops without a reset, reached
# 0.93 ns of slew at sign-off, which no repair sees on a constant net.
set local_ties 1

# Spare cells
# The spare flops of each region hang on a clock gate of their own, held
# closed by a tie cell and opened by scan_en, so their branches stop in the
# functional mode. A later metal ECO that uses a spare flop ties its gate's
# enable high.
set spare_clock_gates 1

# Clock tree
# Without the largest buffer the tree's buffers come closer to the slew
# limit, which took 0.30 mW off the clk tree at the workload. The root keeps
# it.
set clock_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

# Timing repair
# Sizing gives back power on paths with slack to spare. A margin of 0.2 ns at
# the repair stage left 0.29 ns at sign-off, over the 0.15 ns kept for later
# metal changes. Below 0.35 ns the gain was only 0.02 mW, since nearly all the
# power is in the clock network and the flops.
set recover_power_margin 0.2
