# Setup endpoints of one layout stage at the slow corner with less than 1 ns
# of slack, one line each with its start and end, for the speed grade's
# class table
source flow/design.tcl

set stage $::env(STAGE)
set table_file $::env(ENDPOINTS)
file mkdir [file dirname $table_file]

# Functional mode, slow corner
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$stage ne "place"}]
open_stage $stage slow
if {$stage eq "final"} {
  read_spef $build/final/$design.spef
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# One path for each endpoint
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1.0]
set channel [open $table_file w]
puts $channel "slack\tstart\tend\tstart_clock\tend_clock"
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $channel [format "%.4f\t%s\t%s\t%s\t%s" [get_property $path slack] \
    [get_full_name $start] [get_full_name $end] \
    [expr {$start_clock eq "" ? "none" : [get_full_name $start_clock]}] \
    [expr {$end_clock eq "" ? "none" : [get_full_name $end_clock]}]]
}
close $channel
report_slack [file rootname $table_file].slack.rpt slow

# SRAM read paths, the worst of each macro with the clock paths expanded,
# for the read budget
set sram_report [file rootname $table_file].sram.rpt
close [open $sram_report w]
foreach master [list $fold_macro $comb_macro] {
  foreach macro [get_cells * -filter "ref_name == $master"] {
    report_checks -from [get_pins [get_full_name $macro]/A_CLK] -path_delay max \
      -format full_clock_expanded -fields {slew cap} -digits 3 >> $sram_report
  }
}
