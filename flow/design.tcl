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
