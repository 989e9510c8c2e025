# oshun-cpd flat hard macro: implementation side of the sign-off configuration
include = "signoff/oshun_cpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/oshun_cpd.v"
def = "build/final/oshun_cpd.def"
gds = "build/final/oshun_cpd.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/oshun_cpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oshun_cpd_shift.sdc"]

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
