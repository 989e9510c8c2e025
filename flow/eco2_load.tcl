# ECO 2: the spliced layout back into a database for the final stage
source flow/eco2_settings.tcl

set ::clock_tree_built 1
foreach file $lef_files {
  read_lef $file
}
read_timing {slow fast}
read_def $build/route/$design.spliced.def
read_constraints

check_placement
check_antennas -report_file $build/route/antenna.rpt
save_stage route
