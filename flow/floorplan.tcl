# Floorplan: outline, macros, regions, pins
source flow/design.tcl

open_netlist $build/synth/$design.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Cell area with every flop counted as its scan twin
proc cell_area {insts} {
  global scan_twins
  set db [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
      set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# Area to place
# Every flop becomes its scan twin right after this stage, so the twins'
# extra area is counted here.
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

# Outline
# The outline was fixed at RTL freeze (derivation in the specification,
# section Floorplan). Margins are whole sites and rows, and the die must hold
# a whole number of both inside them.
set site_width [microns [[$db findMaster sg13g2_inv_1] getWidth]]
set row_height [microns [[$db findMaster sg13g2_inv_1] getHeight]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
foreach {length step} [list $core_width $site_width $core_height $row_height] {
  if {abs($length / $step - round($length / $step)) > 1e-6} {
    error [format "core side %.2f um is not a whole number of %.2f um steps" $length $step]
  }
}
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site

# Tracks
# The kit's own tracks miss the cells' grid, so these follow the site width
# across and a ninth of the row height up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Macros
proc macros_of {master_name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc snap {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# Fold banks side by side against the north edge, pins facing south
set fold_banks [macros_of $fold_macro]
set fold_width [microns [[[lindex $fold_banks 0] getMaster] getWidth]]
set fold_height [microns [[[lindex $fold_banks 0] getMaster] getHeight]]
set fold_span [expr {2 * $fold_width + $macro_channel}]
set x [snap [expr {($core_lx + $core_ux - $fold_span) / 2}] $site_width]
set fold_y [expr {$core_uy - $fold_height}]
foreach bank $fold_banks {
  place_macro -macro_name [$bank getName] -location [list $x $fold_y] -orientation R0 -exact
  set x [expr {$x + $fold_width + $macro_channel}]
}

# Synthesis banks against the south edge up to the east end, flipped so that
# their pins face north
set comb_banks [macros_of $comb_macro]
set comb_width [microns [[[lindex $comb_banks 0] getMaster] getWidth]]
set comb_height [microns [[[lindex $comb_banks 0] getMaster] getHeight]]
set comb_span [expr {2 * $comb_width + $macro_channel}]
set comb_x [snap [expr {$core_ux - $comb_span}] $site_width]
set x $comb_x
foreach bank $comb_banks {
  place_macro -macro_name [$bank getName] -location [list $x $core_ly] -orientation MX -exact
  set x [expr {$x + $comb_width + $macro_channel}]
}
if {$comb_x - $core_lx < $comb_bank_west - $macro_channel} {
  puts "Warning: the synthesis banks start at x = [format %.1f [expr {$comb_x - $core_lx}]] um, west of the southwest group's [format %.0f $comb_bank_west] um"
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Halos and channels
# Rows stop a halo short of every macro. The channels between the banks of a
# pair stay for their pin wiring and the grid, so only buffers go there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set fold_channel_x [expr {[microns [[[lindex $fold_banks 0] getBBox] xMax]] + $macro_halo}]
create_blockage -soft -region [list $fold_channel_x $fold_y \
  [expr {$fold_channel_x + $macro_channel - 2 * $macro_halo}] $core_uy]
set comb_channel_x [expr {[microns [[[lindex $comb_banks 0] getBBox] xMax]] + $macro_halo}]
create_blockage -soft -region [list $comb_channel_x $core_ly \
  [expr {$comb_channel_x + $macro_channel - 2 * $macro_halo}] [expr {$core_ly + $comb_height}]]

# Regions
proc make_region {name box insts} {
  global block
  set region [odb::dbRegion_create $block $name]
  lassign $box lx ly ux uy
  odb::dbBox_create $region [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] \
    [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %-10s %7.1f %7.1f %7.1f %7.1f um, %5d cells, density %.2f" $name $lx $ly $ux $uy \
    [llength $insts] [expr {[cell_area $insts] / (($ux - $lx) * ($uy - $ly))}]]
}

# Units
# Synthesis names only registers and kept cells after their module, so each
# unit starts from those and takes in every gate whose loads all lie in it.
set wrappers {}
foreach inst $macros {
  set name [$inst getName]
  dict set wrappers [string range $name 0 [string last . $name]-1] $inst
}

proc unit_of_name {name} {
  global southwest_units wrappers
  foreach wrapper [dict keys $wrappers] {
    if {[string first "$wrapper." $name] == 0} {
      return $wrapper
    }
  }
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} $name -> lane]} {
    return lane$lane
  }
  foreach unit $southwest_units {
    if {[string first "$unit." $name] == 0} {
      return southwest
    }
  }
  return ""
}

proc owner_of_loads {inst owners} {
  set owner ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [$load getInst]
      if {![dict exists $owners $other]} {
        return ""
      }
      if {$owner eq ""} {
        set owner [dict get $owners $other]
      } elseif {$owner ne [dict get $owners $other]} {
        return ""
      }
    }
  }
  return $owner
}

set owners {}
foreach inst [$block getInsts] {
  set unit [unit_of_name [$inst getName]]
  if {$unit ne "" && ![[$inst getMaster] isBlock]} {
    dict set owners $inst $unit
  }
}
set added [dict keys $owners]
while {[llength $added]} {
  set drivers {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        foreach source [$net getITerms] {
          if {[$source isOutputSignal]} {
            lappend drivers [$source getInst]
          }
        }
      }
    }
  }
  set added {}
  foreach inst [lsort -unique $drivers] {
    if {[dict exists $owners $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set owner [owner_of_loads $inst $owners]
    if {$owner ne ""} {
      dict set owners $inst $owner
      lappend added $inst
    }
  }
}
set units {}
dict for {inst unit} $owners {
  dict lappend units $unit $inst
}

# SRAM wrappers: a strip along each macro's pin edge for the wrapper's
# registers next to the pins, its BIST expansion and compare
set lane_floor [expr {$core_ly + $comb_height + $macro_halo}]
set lane_ceiling [expr {$fold_y - $macro_halo}]
dict for {wrapper macro} $wrappers {
  set box [$macro getBBox]
  set lx [microns [$box xMin]]
  set ux [microns [$box xMax]]
  set depth [expr {max($wrapper_depth, [cell_area [dict get $units $wrapper]] / ($ux - $lx) / $core_utilization)}]
  set depth [expr {ceil($depth / $row_height) * $row_height}]
  if {[$macro getOrient] eq "MX"} {
    set ly [expr {[microns [$box yMax]] + $macro_halo}]
    set uy [expr {$ly + $depth}]
    set lane_floor [expr {max($lane_floor, $uy)}]
  } else {
    set uy [expr {[microns [$box yMin]] - $macro_halo}]
    set ly [expr {$uy - $depth}]
    set lane_ceiling [expr {min($lane_ceiling, $ly)}]
  }
  make_region [string map {\\ "" . _ \[ "" \] ""} $wrapper] [list $lx $ly $ux $uy] [dict get $units $wrapper]
}

# Southwest group: register port, planner, BIST and reset synchronizers,
# beside their pins in the western part of the south edge, at the starting
# utilization
set southwest [dict get $units southwest]
set southwest_ux [expr {min($core_lx + $southwest_width, $comb_x - $macro_halo)}]
set southwest_area [expr {[cell_area $southwest] / $core_utilization}]
set southwest_uy [expr {$core_ly + ceil($southwest_area / ($southwest_ux - $core_lx) / $row_height) * $row_height}]
make_region southwest [list $core_lx $core_ly $southwest_ux $southwest_uy] $southwest

# Lanes: four quadrants around the reduction tree, the block shifted east of
# the centre and held between the wrapper strips of the two macro rows
set lanes {}
dict for {unit insts} $units {
  if {[regexp {^lane(\d+)$} $unit -> lane]} {
    dict set lanes $lane $insts
  }
}
if {[dict size $lanes] != 4} {
  error "the floorplan has four lane quadrants, and the netlist has [dict size $lanes] lanes"
}
set lane_side 0.0
dict for {lane insts} $lanes {
  set lane_side [expr {max($lane_side, sqrt([cell_area $insts] / $lane_density))}]
}
set lane_side [expr {ceil($lane_side / $row_height) * $row_height}]

# Quadrants are square unless the rows between the wrapper strips leave less
# height. They then take that height and widen to keep the lane density.
set lane_height [expr {floor(($lane_ceiling - $lane_floor - $lane_gap) / 2 / $row_height) * $row_height}]
set lane_width $lane_side
if {$lane_height < $lane_side} {
  set lane_width 0.0
  dict for {lane insts} $lanes {
    set lane_width [expr {max($lane_width, [cell_area $insts] / $lane_density / $lane_height)}]
  }
  set lane_width [expr {ceil($lane_width / $site_width) * $site_width}]
} else {
  set lane_height $lane_side
}

# A level that keeps an earlier layout's regions gives their width.
if {[info exists fixed_lane_width]} {
  set lane_width $fixed_lane_width
}
set center_x [expr {($core_lx + $core_ux) / 2 + $lane_shift}]
set center_y [expr {($lane_floor + $lane_ceiling) / 2}]
set half_gap [expr {$lane_gap / 2}]
set block_ly [expr {$center_y - $half_gap - $lane_height}]
set block_uy [expr {$center_y + $half_gap + $lane_height}]
if {$block_ly < $southwest_uy} {
  set center_x [expr {max($center_x, $southwest_ux + $lane_gap + $half_gap + $lane_width)}]
}
set block_lx [expr {$center_x - $half_gap - $lane_width}]
set block_ux [expr {$center_x + $half_gap + $lane_width}]
if {$block_ux > $core_ux || $block_ly < $lane_floor || $block_uy > $lane_ceiling} {
  error [format "the lane block (%.1f %.1f %.1f %.1f um) does not fit between the macros and the southwest group" $block_lx $block_ly $block_ux $block_uy]
}
set quadrants [list \
  [list $block_lx [expr {$center_y + $half_gap}] [expr {$center_x - $half_gap}] $block_uy] \
  [list [expr {$center_x + $half_gap}] [expr {$center_y + $half_gap}] $block_ux $block_uy] \
  [list $block_lx $block_ly [expr {$center_x - $half_gap}] [expr {$center_y - $half_gap}]] \
  [list [expr {$center_x + $half_gap}] $block_ly $block_ux [expr {$center_y - $half_gap}]]]
foreach lane [lsort -integer [dict keys $lanes]] {
  make_region lane$lane [lindex $quadrants $lane] [dict get $lanes $lane]
}

# Pins
# Every signal pin stands where the pin plan puts it, so that the chip can
# rely on its position. The plan's reasons are in the specification, section
# Floorplan.
set plan_pins [dict create]
set channel [open $pin_plan]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name edge layer centre
  dict set plan_pins $name [list $edge $layer $centre]
}
close $channel
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && ![dict exists $plan_pins [$port getName]]} {
    error "[$port getName] is not in the pin plan"
  }
}
dict for {name entry} $plan_pins {
  lassign $entry edge layer centre
  switch $edge {
    south {
      set location [list $centre 0]
      set size [list $pin_width $pin_depth]
    }
    west {
      set location [list 0 $centre]
      set size [list $pin_depth $pin_width]
    }
    east {
      set location [list $die_width $centre]
      set size [list $pin_depth $pin_width]
    }
    default {
      error "$name is planned on the $edge edge"
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

save_stage floorplan

# Report
set report [open $build/floorplan/floorplan.rpt w]
puts $report [format "die %.2f x %.2f um, aspect ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core %.2f x %.2f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "standard cells %.0f um2, scan twins %.0f um2 more, macros %.0f um2" $cell_area $scan_area $macro_area]
puts $report [format "starting utilization %.2f %% of the netlist against %.0f %%" \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}] [expr {100.0 * $core_utilization}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-40s %-32s %-3s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
close $report
