# Loading and saving the design between stages
source flow/settings.tcl

set build $::env(BUILD_DIR)
set design oshun_cpd

proc read_timing {corners} {
  global corner_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [dict get $corner_libs $corner] {
      read_liberty -corner $corner $file
    }
  }
  return
}

proc read_constraints {} {
  global platform dont_use sdc_file
  read_sdc $sdc_file
  source $platform/setRC.tcl
  set_dont_use $dont_use
  if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
  }
}

proc open_netlist {netlist} {
  global lef_files design
  foreach file $lef_files {
    read_lef $file
  }
  read_timing {slow fast}
  read_verilog $netlist
  link_design $design
  read_constraints
}

proc open_stage {stage {corners {slow fast}}} {
  global build design
  read_timing $corners
  read_db $build/$stage/$design.odb
  read_constraints
}

proc save_stage {stage} {
  global build design
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  write_def $build/$stage/$design.def
}

# Buffers that repair or the clock tree add join no region group, and the
# legalizer would push them out of the fenced area. Each one that stands in
# a region joins that region's group before legalization.
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry lx ly ux uy group
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "adopt_region_cells: $adopted cells joined their region's group"
}

proc report_slack {file {corners {slow fast}}} {
  set channel [open $file w]
  foreach corner $corners {
    puts $channel [format "%-4s setup %8.3f ns worst, %10.3f ns total, hold %8.3f ns worst" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  close $channel
}

# Recovery and removal, the timing of the reset trees
proc report_reset_timing {file {corners {slow fast}}} {
  set channel [open $file w]
  foreach corner $corners {
    set recovery [find_timing_paths -path_group asynchronous -path_delay max -corner $corner]
    set removal [find_timing_paths -path_group asynchronous -path_delay min -corner $corner]
    puts $channel [format "%-4s recovery %8.3f ns worst, removal %8.3f ns worst" $corner \
      [get_property $recovery slack] [get_property $removal slack]]
  }
  close $channel
}

# Late clock latency of the registers of one clock, which is the slow
# corner's where both are loaded. Clock gates and the SRAMs are left out,
# since they are no registers of the tree.
proc register_latencies {clock} {
  global fold_macro comb_macro
  set latencies {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set ref [get_property [get_property $pin instance] ref_name]
    if {$ref eq "sg13g2_slgcp_1" || $ref in [list $fold_macro $comb_macro]} {
      continue
    }
    lappend latencies [get_property $pin arrival_max_rise]
  }
  return $latencies
}

proc mean_latency {clock} {
  set latencies [register_latencies $clock]
  expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

# Insertion and skew over the registers of both clocks, and each SRAM clock
# pin against the registers of its wrapper
proc report_clock_tree {file} {
  global fold_macro comb_macro insertion_limit skew_limit
  set report [open $file w]
  set all {}
  foreach clock {clk reg_clk} {
    set latencies [register_latencies $clock]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts $report [format "%-8s %5d registers, latency %.3f to %.3f ns, mean %.3f, skew %.3f ns" $clock \
      [llength $latencies] $low $high [mean_latency $clock] [expr {$high - $low}]]
    lappend all {*}$latencies
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts $report [format "both     insertion %.3f ns against %.1f (%s), skew %.3f ns against %.1f (%s)" \
    $high $insertion_limit [expr {$high <= $insertion_limit ? "met" : "missed"}] \
    [expr {$high - $low}] $skew_limit [expr {$high - $low <= $skew_limit ? "met" : "missed"}]]
  foreach macro [get_cells -hierarchical -filter "ref_name == $fold_macro || ref_name == $comb_macro"] {
    set name [get_full_name $macro]
    set wrapper [string range $name 0 [string last . $name]-1]
    set latencies {}
    foreach pin [get_pins -hierarchical $wrapper.*/CLK] {
      set inst [get_property $pin instance]
      if {[get_property $inst is_sequential] && [get_property $inst ref_name] ne "sg13g2_slgcp_1"} {
        lappend latencies [get_property $pin arrival_max_rise]
      }
    }
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    puts $report [format "%-40s A_CLK %.3f ns, wrapper registers %.3f to %.3f ns" $name $arrival \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  }
  close $report
}
