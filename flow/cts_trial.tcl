# Trial clock tree: insertion delay and skew over both clocks
source flow/design.tcl

# The specification's clock figures are at the slow corner alone.
open_stage place slow

# Both trees aim at one skew bound, half the specification's limit, so that
# the two clocks together can stay within it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew [expr {$skew_limit / 2}]
set_propagated_clock [all_clocks]
adopt_region_cells
detailed_placement
estimate_parasitics -placement
save_stage cts_trial

# Insertion and skew
# Latency counts from each clock's own pin, since the chip aligns the pins.
# Registers set the skew. The SRAM clock pins are listed apart, since they
# should arrive no later than their wrapper registers.
proc latency_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  list $low $high
}

proc clock_gate {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      return 1
    }
  }
  return 0
}

set sram_cells {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] in [list $fold_macro $comb_macro]} {
    lappend sram_cells $inst
  }
}

set report [open $build/cts_trial/clock.rpt w]
set all_low 1e9
set all_high -1e9
foreach clock {clk reg_clk} {
  set registers {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![clock_gate [get_property $pin instance]]} {
      lappend registers $pin
    }
  }
  set macros {}
  foreach inst $sram_cells {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock] && $clock in [lmap found [get_property $pin clocks] {get_property $found name}]} {
        lappend macros $pin
      }
    }
  }
  lassign [latency_range $registers] low high
  set all_low [expr {min($all_low, $low)}]
  set all_high [expr {max($all_high, $high)}]
  puts $report [format "%-8s %5d registers, latency %.3f to %.3f ns, skew %.3f ns" $clock [llength $registers] \
    $low $high [expr {$high - $low}]]
  if {[llength $macros]} {
    lassign [latency_range $macros] low high
    puts $report [format "%-8s %5d SRAM clock pins, latency %.3f to %.3f ns" $clock [llength $macros] $low $high]
  }
}
set insertion_ok [expr {$all_high <= $insertion_limit ? "met" : "missed"}]
set skew_ok [expr {$all_high - $all_low <= $skew_limit ? "met" : "missed"}]
puts $report [format "both     insertion %.3f ns against %.1f (%s), skew %.3f ns against %.1f (%s)" \
  $all_high $insertion_limit $insertion_ok [expr {$all_high - $all_low}] $skew_limit $skew_ok]
close $report

report_slack $build/cts_trial/timing.rpt slow
report_clock_skew > $build/cts_trial/skew.rpt
