# Picture of a layout stage, from its DEF
source flow/settings.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $::env(DEF)

# The offscreen view has no window to fit, so the die is named as the area.
# A routed stage shows its signal wires, a placed one only its cells.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(WIRES)] && $::env(WIRES)} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "Nets/*" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width 1000 $::env(PNG)
