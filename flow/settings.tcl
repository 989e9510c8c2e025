# Layout settings for oshun_cpd, by stage

# Kit
# Sign-off reads the open flow's copy of the kit's cell views, whose
# technology LEF names its via rules unlike the kit's own, so the layout reads
# that copy too. The SRAM Liberty comes from the kit: the copy of the 256x48
# states its output load limit in farads, which reads as no load at all.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set fold_macro RM_IHPSG13_1P_256x48_c2_bm_bist
set comb_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set lef_files [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/$fold_macro.lef \
  $kit/sg13g2_sram/lef/$comb_macro.lef]
set corner_libs [dict create \
  slow [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${fold_macro}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${comb_macro}_slow_1p08V_125C.lib] \
  fast [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${fold_macro}_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/${comb_macro}_fast_1p32V_m55C.lib] \
  typ [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${fold_macro}_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${comb_macro}_typ_1p20V_25C.lib]]
set sdc_file constraints/oshun_cpd.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set site CoreSite

# Cells that repair and the clock tree may not use
# sg13g2_dfrbp_2 is left out as in the kit's own flow, and scan flops come in
# only through the scan stage.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp}

# Floorplan
# The die was solved at RTL freeze from the netlist at 46% starting
# utilization and 1.2:1, and is fixed from then on.
set die_size {1654.56 1379.70}
set core_utilization 0.46
set core_margin 15.0
set macro_halo 5.0
set macro_channel 40.0
set comb_bank_west 580.0
set southwest_width 580.0
set lane_shift 200.0
set lane_density 0.55
set lane_gap 30.0
set wrapper_depth 30.0
set southwest_units {u_regs u_planner u_mbist u_core_reset u_reg_reset}
# Pins are 0.2 um wide, the layers' least width, and reach 0.72 um into the
# die, which gives them the least area of Metal2 and Metal3.
set pin_plan flow/pin_plan.txt
set pin_width 0.2
set pin_depth 0.72
set signal_layers Metal1-Metal5
set limits_file signoff/oshun_cpd.limits.toml

# Scan
# sg13g2 has no flip-flop without a reset, so every flop has a scan twin.
set scan_chains 8
set scan_balance 0.10
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set reset_ports {rst_n reg_rst_n}

# Power grid
set rail_width 0.44
set strap_topmetal1_width 2.2
set strap_topmetal1_pitch 75.6
set macro_strap_width 2.2
set macro_strap_pitch 25.2

# Placement
set place_density 0.60
set port_buffer sg13g2_buf_4
set fanout_tree_limit 8
set fanout_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set case_ports {test_mode}

# Clock tree
set clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_chain_buffer sg13g2_buf_2
set clock_chain_step 0.1
set clock_chain_pitch 5.0
set sram_clock_advance 0.8
set insertion_limit 2.7
set skew_limit 0.6

# Timing repair
set setup_margin 0.05
# A margin of 0.1 ns at repair left 0.057 ns at sign-off's fast corner after
# routing and extraction, so repair now keeps 0.15 ns.
set hold_margin 0.15

# Global route
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Fill
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Power
# The chip's TopMetal2 straps cross the macro horizontally, one of each net in
# every 100 um of height, and feed the TopMetal1 straps where they cross.
set supply_voltage 1.2
set feed_pitch 100.0
set feed_offsets {VDD 50.0 VSS 100.0}
set feed_size 2.0


# Level
# Another level of the same design, such as the compact derivative, changes
# the settings above in a file of its own, named by LEVEL_SETTINGS.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
