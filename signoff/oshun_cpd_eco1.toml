# oshun-cpd release 1.2: the clip flag, as an ECO on the routed 1.1 database
include = ["signoff/oshun_cpd.limits.toml", "signoff/power_sources.toml", "signoff/oshun_cpd_eco1_frozen.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/oshun_cpd.v"
def = "build/eco/final/oshun_cpd.def"
gds = "build/eco/final/oshun_cpd.gds"

# The flow platform's copy of this view gives A_DOUT a load limit of 0.064 fF,
# so the kit's own Liberty is named for every role.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/eco/src/tb/oshun_tb_memory.sv", "build/eco/src/tb/oshun_tb_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/eco/src/tb/oshun_tb_memory.sv", "build/eco/src/tb/oshun_tb_macros.sv"]

[[mode]]
name = "func"
sdc = ["constraints/oshun_cpd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oshun_cpd.sdc"]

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


# The routed 1.1 database is the start. The removed cells (the old read paths
# of bits 0, 1 and 12, which the patch replaces) and the five new registers,
# which are new sinks of the clock tree, are listed as exceptions in the
# included file that the edit stage writes.
[frozen]
start = "build/final/oshun_cpd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "removed: the read paths of s_axil_rdata bits 0, 1 and 12 that the copied cones replace, left without loads; added: the clip flag's five registers, hung on existing leaves of the tree"

# ECO goals from its plan, explained in the run record. The patch copies 459
# logic cells and 5 registers, and repair may add up to 30% of that in
# buffers. The old read paths of ID and STATUS bits 0, 1 and 12 are 288
# cells. No start cell moves or changes size. The patch touches 962 nets,
# and the router may rip up as many neighbours again.
[[goal]]
figure = "cells_added"
max = 603

[[goal]]
figure = "cells_removed"
max = 288

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1924

# Committed hand-off views of release 1.2, equal to the ones built from the
# ECO database
[[rebuilt]]
committed = "views/oshun_cpd.lef"
built = "build/eco/views/oshun_cpd.lef"

[[rebuilt]]
committed = "views/oshun_cpd_*.lib"
built = "build/eco/views/oshun_cpd_*.lib"

[[rebuilt]]
committed = "views/oshun_cpd_chip.sdc"
built = "build/eco/views/oshun_cpd_chip.sdc"

[[rebuilt]]
committed = "views/oshun_cpd_pins.rst"
built = "build/eco/views/oshun_cpd_pins.rst"

# A clear that wins over a clipped beat in the same core cycle must fail the
# bench. The fault edits the RTL patch, so the patched copy is made again. The
# patched cases are named as needed, because the sign-off's copy of a large
# project leaves out built files of over 1 MB, and the fault-free bench of the
# copy would then fail on the longest cases.
[[fault]]
patch = "tests/faults/eco1_clear_wins.patch"
build = "make eco-src"
fails = "bench"
needs = ["build/eco/src/tests/cases/*"]
