# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, SRAM supplies
source flow/design.tcl

open_stage scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails rise straight to the TopMetal1 straps. Metal5 runs along the
# rails, so a core strap there would only cut off the rails beneath it, and
# Metal5 is kept for the SRAMs. The TopMetal1 straps are the macro's supply
# pins. TopMetal2 is left to the chip, whose straps cross these.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_topmetal1_width -pitch $strap_topmetal1_pitch \
  -offset [expr {$strap_topmetal1_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as upright Metal4 bars, which
# denser Metal5 straps cross and join to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells [list $fold_macro $comb_macro] -orient {R0 MX} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage pdn
