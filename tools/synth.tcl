# gatesyn script for oshun_cpd at the slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# Libraries
# The cells come from the open flow's copy of the kit, which sign-off reads,
# and the SRAMs from the kit itself, as in the layout. The cell library comes
# first because it sets the units, and the SRAMs last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Cells kept out
# Scan flops come in by swap in the layout, and the only clock gate is the
# one that the RTL instantiates.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# Registers as written
# Constant, equal and complementary registers stay, so that every register of
# the RTL has its flip-flop for the sign-off structure check and for the
# equivalence checker.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top oshun_cpd {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates
# An always-enabled gate would otherwise become a wire.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/oshun_cpd.v
