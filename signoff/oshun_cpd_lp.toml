# oshun-cpd release 2.3: the low-power derivative, release 2.2's function
# from RTL with clock gates on rarely loaded registers and on the spare flops,
# in the compact outline, laid out again in release 2.5 with the commit and
# core reset repair
include = ["signoff/oshun_cpd_lp.limits.toml", "signoff/compact_power_sources.toml"]
design = "eco/lp/design.json"
patience = 4

[files]
synth = "build/lp/synth/oshun_cpd.v"
def = "build/lp/final/oshun_cpd.def"
gds = "build/lp/final/oshun_cpd.gds"

# The flow platform's copy of this view gives A_DOUT a load limit of 0.064 fF,
# so the kit's own Liberty is named for every role.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/lp/src/tb/oshun_tb_memory.sv", "build/lp/src/tb/oshun_tb_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/lp/src/tb/oshun_tb_memory.sv", "build/lp/src/tb/oshun_tb_macros.sv"]

[[mode]]
name = "func"
sdc = ["constraints/oshun_cpd_lp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oshun_cpd_lp.sdc"]

# Ports the specification leaves open: resets and test pins
[[timing.port]]
name = "rst_n"
input_pct = [0, 50]

[[timing.port]]
name = "reg_rst_n"
input_ns = [0.0, 7.5]

[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "test_mode"
input_pct = [0, 25]

# The specification's stream and register budgets, held in shift too
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# Neighbouring blocks drive and load every pin
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains are added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and test_mode only bypasses the reset synchronizers"

# Both resets are synchronized on both edges by oshun_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, synchronized on both edges by a two-flop chain in their own clock domain"

# Register addresses are word aligned, and the fields of the register map
# leave these write-data bits unused in every register.
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[29]", "s_axil_wdata[30]"]
reason = "word-aligned addresses; no register field uses these write-data bits (see the register map of the interface document)"

# Committed hand-off views of the low-power derivative
[[rebuilt]]
committed = "views/lp/oshun_cpd.lef"
built = "build/lp/views/oshun_cpd.lef"

[[rebuilt]]
committed = "views/lp/oshun_cpd_*.lib"
built = "build/lp/views/oshun_cpd_*.lib"

[[rebuilt]]
committed = "views/lp/oshun_cpd_chip.sdc"
built = "build/lp/views/oshun_cpd_chip.sdc"

[[rebuilt]]
committed = "views/lp/oshun_cpd_pins.rst"
built = "build/lp/views/oshun_cpd_pins.rst"

# A sum gate that stays closed in a block's first period must fail the bench.
# The fault edits the power patch, so the patched copy is made again, and its
# cases are named as needed, since the sign-off's copy of a large project
# leaves out built files of over 1 MB.
[[fault]]
name = "lp_sum_gate_closed"
patch = "tests/faults/lp_sum_gate_closed.patch"
build = "make lp-src"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*", "build/lp/src/tests/cases/*"]

# Each part of the commit and core reset repair undone must fail the bench:
# the live list loaded again, the acknowledge after the load again, an
# acknowledge that a core reset does not clear, and the register domain
# seeing the core reset only when it takes effect. The faults edit the
# repair's patch, so the patched copy is made again.
[[fault]]
name = "commit_live_list"
patch = "tests/faults/commit_live_list.patch"
build = "make lp-src"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*", "build/lp/src/tests/cases/*"]

[[fault]]
name = "commit_late_ack"
patch = "tests/faults/commit_late_ack.patch"
build = "make lp-src"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*", "build/lp/src/tests/cases/*"]

[[fault]]
name = "reset_seen_at_effect"
patch = "tests/faults/reset_seen_at_effect.patch"
build = "make lp-src"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*", "build/lp/src/tests/cases/*"]

[[fault]]
name = "commit_ack_kept_in_reset"
patch = "tests/faults/commit_ack_kept_in_reset.patch"
build = "make lp-src"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*", "build/lp/src/tests/cases/*"]
