# Clock tree: both clocks built to one insertion delay
source flow/design.tcl

# The specification's clock figures are at the slow corner.
open_stage place slow
set block [ord::get_db_block]

# Regions
# The regions have done their work in global placement. A cell outside a
# region's group may not stand inside it, so the legalizer would push every
# tree buffer out of the southwest group and the lane quadrants, and the
# trees would detour round them (the first tree had 274 mm of wire for the
# 1,268 registers of reg_clk). The groups go before the tree is built.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM clock pins
# Hold into the SRAMs is about 1.1 ns at the slow corner, against a clock to
# output of 0.35 ns at their wrapper registers. Their clock pins are built
# ahead of the registers, which leaves most of that hold to the tree and
# gives the 5.26 ns read the same time. The layout tool's hook does this
# where the tool can, and the pins are balanced with the registers where it
# cannot.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical \
  -filter "ref_name == $fold_macro || ref_name == $comb_macro"] -filter "is_clock"]
set early_option {}
if {[llength [info procs early_clock_pins]]} {
  set early_option [early_clock_pins $sram_clock_pins $sram_clock_advance]
}

# Trees
clock_tree_synthesis {*}$early_option -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew [expr {$skew_limit / 2}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock delay
# The registers of reg_clk stand beside its pin, so its tree comes out about
# 0.7 ns earlier than that of clk, which crosses the die to the lanes. A
# chain of buffers at the pin brings its mean latency to that of clk.
set port [$block findBTerm reg_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set chain_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set chain_y [expr {$core_margin + 5.0}]
set chain 0
while {[mean_latency clk] - [mean_latency reg_clk] > $clock_chain_step / 2} {
  insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_chain_buffer \
    -location [list $chain_x [expr {$chain_y + $chain * $clock_chain_pitch}]] \
    -buffer_name reg_clk_delay -net_name reg_clk_delay
  incr chain
  estimate_parasitics -placement
}
puts "reg_clk delay chain: $chain buffers"

detailed_placement
check_placement
estimate_parasitics -placement
save_stage cts

# Reports
report_clock_tree $build/cts/clock.rpt
report_slack $build/cts/timing.rpt slow
