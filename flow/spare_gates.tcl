# Spare clock gates, one for each region and clock domain, sourced by the
# place stage after flow/spares.tcl, whose procedures and nets it uses

set gate_cell sg13g2_slgcp_1
set gate_tie_cell sg13g2_tielo
foreach cell [list $gate_cell $gate_tie_cell] {
  if {[$db findMaster $cell] eq "NULL"} {
    error "spare gates: no cell $cell"
  }
}

# Spare flops by region and domain
set region_names {}
set region_areas {}
foreach region [$block getRegions] {
  lappend region_names [$region getName]
  foreach box [$region getBoundaries] {
    lappend region_areas [list [$region getName] [box_microns $box]]
  }
}
lappend region_names open

set branches {}
foreach entry $spare_flops {
  lassign $entry flop domain
  lassign [inst_center $flop] x y
  set where open
  foreach area $region_areas {
    lassign $area name box
    if {[inside [to_microns $x] [to_microns $y] $box]} {
      set where $name
      break
    }
  }
  dict lappend branches [list $where $domain] $flop
}

# Cells that legalization may not move, and the keep-outs of the groups
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box [dict values $spare_keepouts] {
  lappend obstacles [lmap value $box { ord::microns_to_dbu $value }]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc site_is_free {lx ly ux uy} {
  global obstacles
  foreach box $obstacles {
    lassign $box olx oly oux ouy
    if {$lx < $oux && $ux > $olx && $ly < $ouy && $uy > $oly} {
      return 0
    }
  }
  return 1
}

# Nearest free stretch of one row, in database units, for a cell pair of
# the given width whose centre should stand at x, y. Returns the row and
# the left edge.
proc free_site {x y width} {
  global block
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  set best ""
  set best_distance ""
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry row_distance row
    if {$best_distance ne "" && $row_distance >= $best_distance} {
      break
    }
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set first [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
    set last_step [expr {([$box xMax] - [$box xMin]) / $site_width}]
    for {set step 0} {$step <= $last_step} {incr step} {
      set distance [expr {$row_distance + $step * $site_width}]
      if {$best_distance ne "" && $distance >= $best_distance} {
        break
      }
      foreach lx [list [expr {$first - $step * $site_width}] [expr {$first + $step * $site_width}]] {
        if {$lx < [$box xMin] || $lx + $width > [$box xMax]} {
          continue
        }
        if {[site_is_free $lx [$box yMin] [expr {$lx + $width}] [$box yMax]]} {
          set best [list $row $lx]
          set best_distance $distance
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "spare gates: no free site near [to_microns $x] [to_microns $y] um"
  }
  return $best
}

# Gates
set gate_width [[$db findMaster $gate_cell] getWidth]
set gate_tie_width [[$db findMaster $gate_tie_cell] getWidth]
set spare_gate_insts {}
set report_gates {}
foreach region $region_names {
  foreach domain {clk reg_clk} {
    if {![dict exists $branches [list $region $domain]]} {
      continue
    }
    set flops [dict get $branches [list $region $domain]]
    set name spare_gate_${region}_$domain

    set clock_net [[[lindex $flops 0] findITerm CLK] getNet]
    set sum_x 0
    set sum_y 0
    set flop_boxes {}
    foreach flop $flops {
      if {[[$flop findITerm CLK] getNet] ne $clock_net} {
        error "spare gates: [$flop getName] is not on [$clock_net getName]"
      }
      lassign [inst_center $flop] x y
      incr sum_x $x
      incr sum_y $y
      set box [$flop getBBox]
      lappend flop_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set center_x [expr {$sum_x / [llength $flops]}]
    set center_y [expr {$sum_y / [llength $flops]}]

    # The enable has a tie-low cell of its own, which a metal-only change
    # that takes one of the flops replaces by a tie-high. The test enable
    # opens the gate in shift.
    set gate [odb::dbInst_create $block [$db findMaster $gate_cell] $name]
    set low [odb::dbInst_create $block [$db findMaster $gate_tie_cell] ${name}_low]
    set enable [odb::dbNet_create $block ${name}_enable]
    [$low findITerm L_LO] connect $enable
    [$gate findITerm GATE] connect $enable
    [$gate findITerm SCE] connect $scan_enable_net
    [$gate findITerm CLK] connect $clock_net
    set gated [odb::dbNet_create $block spare_gclk_${region}_$domain]
    [$gate findITerm GCLK] connect $gated
    foreach flop $flops {
      [$flop findITerm CLK] connect $gated
    }

    # Gate and tie side by side on legal sites
    lassign [free_site $center_x $center_y [expr {$gate_width + $gate_tie_width}]] row left
    set bottom [[$row getBBox] yMin]
    foreach inst [list $gate $low] offset [list 0 $gate_width] {
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$left + $offset}] $bottom
      $inst setPlacementStatus FIRM
      lappend spare_gate_insts $inst
    }
    lappend obstacles [list $left $bottom [expr {$left + $gate_width + $gate_tie_width}] [[$row getBBox] yMax]]

    lappend report_gates [list $name $region $domain [llength $flops] $center_x $center_y \
      [tcl::mathfunc::min {*}[lmap box $flop_boxes { lindex $box 0 }]] \
      [tcl::mathfunc::min {*}[lmap box $flop_boxes { lindex $box 1 }]] \
      [tcl::mathfunc::max {*}[lmap box $flop_boxes { lindex $box 2 }]] \
      [tcl::mathfunc::max {*}[lmap box $flop_boxes { lindex $box 3 }]] \
      [expr {$left + $gate_width / 2}] [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2}]]
  }
}

# The test enables join the scan enable tree at its root, and the tree is
# built again over all its sinks, because its leaf nets already carry the
# fanout limit.
rebuild_tree $scan_enable_net scan_enable
global_connect

# Marked only now, since the tree's rebuild reconnects the test enables
foreach inst $spare_gate_insts {
  $inst setDoNotTouch 1
}

# Report
set channel [open $build/place/spare_gates.rpt w]
set flop_count 0
foreach gate $report_gates {
  incr flop_count [lindex $gate 3]
}
puts $channel [format "spare gates: %d gates over %d spare flops" [llength $report_gates] $flop_count]
foreach gate $report_gates {
  lassign $gate name region domain count center_x center_y lx ly ux uy gate_x gate_y
  puts $channel [format "%-38s %-22s %-7s %2d flops, centroid %7.1f %7.1f um, flops in %7.1f %7.1f to %7.1f %7.1f um, gate at %7.1f %7.1f um" \
    $name $region $domain $count [to_microns $center_x] [to_microns $center_y] \
    [to_microns $lx] [to_microns $ly] [to_microns $ux] [to_microns $uy] [to_microns $gate_x] [to_microns $gate_y]]
}
close $channel
puts "spare gates: [llength $report_gates] gates over $flop_count spare flops"
