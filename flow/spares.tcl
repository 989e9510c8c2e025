# Spare cells for later metal-only changes, sourced by the place stage after
# global placement where the level sets spare_pitch
#
# Each group stands at a point of a grid over the standard-cell area, in a
# cluster of legal sites that no later stage moves. Its gates are held by the
# group's own tie cells and their outputs stay open. Its flops are scan twins
# on their domain's clock, reset and scan-enable trees, with D tied low, and
# each joins the scan chain of its clock next to the nearest chained flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc to_microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc box_microns {box} {
  list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]
}

proc inside {x y box} {
  lassign $box lx ly ux uy
  expr {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy}
}

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "spares: no net on port $name"
  }
  $port getNet
}

# Where groups may stand
set core [box_microns [$block getCoreArea]]
lassign $core core_lx core_ly core_ux core_uy
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    lappend macro_boxes [list [expr {$lx - $spare_macro_clearance}] [expr {$ly - $spare_macro_clearance}] \
      [expr {$ux + $spare_macro_clearance}] [expr {$uy + $spare_macro_clearance}]]
  }
}
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict set region_boxes [$region getName] [box_microns $box]
  }
}
set southwest_box [dict get $region_boxes southwest]

proc free_point {x y} {
  global macro_boxes spare_keepouts
  foreach box [concat $macro_boxes [dict values $spare_keepouts]] {
    if {[inside $x $y $box]} {
      return 0
    }
  }
  return 1
}

proc region_at {x y} {
  global region_boxes
  dict for {name box} $region_boxes {
    if {[inside $x $y $box]} {
      return $name
    }
  }
  return open
}

# Grid points
# The southwest group holds the register port, planner, BIST controller and
# stream, where most later fixes land, so it gets a finer grid of its own.
set points {}
for {set y [expr {$core_ly + $spare_pitch / 2}]} {$y < $core_uy} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_lx + $spare_pitch / 2}]} {$x < $core_ux} {set x [expr {$x + $spare_pitch}]} {
    if {![inside $x $y $southwest_box] && [free_point $x $y]} {
      lappend points [list $x $y]
    }
  }
}
lassign $southwest_box lx ly ux uy
for {set y [expr {$ly + $spare_southwest_pitch / 2}]} {$y < $uy} {set y [expr {$y + $spare_southwest_pitch}]} {
  for {set x [expr {$lx + $spare_southwest_pitch / 2}]} {$x < $ux} {set x [expr {$x + $spare_southwest_pitch}]} {
    if {[free_point $x $y]} {
      lappend points [list $x $y]
    }
  }
}

# One group in the middle of each macro's wrapper strip
dict for {name box} $region_boxes {
  if {[string match *_u_sram $name]} {
    lassign $box lx ly ux uy
    lappend points [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
  }
}

set covered {}
foreach point $points {
  dict incr covered [region_at {*}$point]
}
dict for {name box} $region_boxes {
  if {![dict exists $covered $name]} {
    error "spares: no group in region $name"
  }
}

# Rows and sites
proc row_at {x y} {
  global block
  set best ""
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      set best $row
    }
  }
  if {$best eq ""} {
    error "spares: no row at $x $y"
  }
  return $best
}

proc row_above {row} {
  lassign [box_microns [$row getBBox]] lx ly ux uy
  row_at [expr {($lx + $ux) / 2}] [expr {$uy + 0.01}]
}

# Group contents
# Each entry is a kind, its cell and the tie net of each input. Two tie-low
# cells and one tie-high cell keep every tie net within the fanout limit.
set group_cells {
  inv_a  sg13g2_inv_1   {A low_a}
  inv_b  sg13g2_inv_1   {A low_a}
  nor2   sg13g2_nor2_1  {A low_a B low_a}
  or2    sg13g2_or2_1   {A low_a B low_a}
  xor2   sg13g2_xor2_1  {A low_b B low_b}
  mux2   sg13g2_mux2_1  {A0 low_b A1 low_b S low_b}
  nand2  sg13g2_nand2_1 {A high B high}
  and2   sg13g2_and2_1  {A high B high}
  a21oi  sg13g2_a21oi_1 {A1 high A2 high B1 high}
  diode  sg13g2_antennanp {}
  tie_low_a  sg13g2_tielo {}
  tie_low_b  sg13g2_tielo {}
  tie_high   sg13g2_tiehi {}
}
set flop_cell sg13g2_sdfrbpq_1
set tie_outputs {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

foreach {kind cell pins} $group_cells {
  if {[$db findMaster $cell] eq "NULL"} {
    error "spares: no cell $cell"
  }
}

# Domain nets
set domains [dict create \
  clk [dict create clock [port_net clk] reset [reset_tree_net u_core_reset]] \
  reg_clk [dict create clock [port_net reg_clk] reset [reset_tree_net u_reg_reset]]]
set scan_enable_net [port_net $scan_enable_port]

# Groups
set spare_insts {}
set spare_flops {}
set report_groups {}
set index 0
foreach point $points {
  lassign $point x y
  set region [region_at $x $y]
  set name [format "spare_%02d" $index]
  incr index

  # Every group has a core flop, and those in the southwest group also one
  # of the register domain, whose logic stands there alone.
  set flop_domains {clk}
  if {$region eq "southwest"} {
    lappend flop_domains reg_clk
  }

  # Ties first, so that their nets exist
  set nets {}
  set members {}
  foreach {kind cell pins} $group_cells {
    if {[string match tie_* $kind]} {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_$kind]
      set net [odb::dbNet_create $block ${name}_[string range $kind 4 end]]
      [$inst findITerm [dict get $tie_outputs $cell]] connect $net
      dict set nets [string range $kind 4 end] $net
      lappend members $inst
    }
  }
  foreach {kind cell pins} $group_cells {
    if {[string match tie_* $kind]} {
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_$kind]
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [dict get $nets $tie]
    }
    lappend members $inst
  }
  foreach domain $flop_domains {
    set inst [odb::dbInst_create $block [$db findMaster $flop_cell] ${name}_flop_$domain]
    [$inst findITerm D] connect [dict get $nets low_a]
    [$inst findITerm CLK] connect [dict get $domains $domain clock]
    [$inst findITerm RESET_B] connect [dict get $domains $domain reset]
    [$inst findITerm SCE] connect $scan_enable_net
    lappend members $inst
    lappend spare_flops [list $inst $domain]
  }

  # Cluster on legal sites, row by row from the grid point
  set row [row_at $x $y]
  set site_width [to_microns [[$row getSite] getWidth]]
  lassign [box_microns [$row getBBox]] row_lx row_ly row_ux row_uy
  set start_x [expr {$row_lx + round(($x - $spare_group_width / 2 - $row_lx) / $site_width) * $site_width}]
  set cursor $start_x
  foreach inst $members {
    set width [to_microns [[$inst getMaster] getWidth]]
    if {$cursor + $width > $start_x + $spare_group_width} {
      set row [row_above $row]
      lassign [box_microns [$row getBBox]] row_lx row_ly row_ux row_uy
      set cursor $start_x
    }
    $inst setOrient [$row getOrient]
    $inst setLocation [ord::microns_to_dbu $cursor] [ord::microns_to_dbu $row_ly]
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + $width}]
  }
  lappend spare_insts {*}$members
  lappend report_groups [list $name $region $x $y [llength $members] $flop_domains]
}

# Gates and ties stay as drawn. The flops are left free for the tree builder.
foreach inst $spare_insts {
  if {[[$inst getMaster] getName] ne $flop_cell} {
    $inst setDoNotTouch 1
  }
}

# Scan chains
# Chains are traced from their scan-in ports, through the buffers and
# inverter pairs that timing-driven placement puts on some links, and the
# scan stage's report gives each chain's clock.
proc buffered_nets {net {inverted 0}} {
  set nets {}
  if {!$inverted} {
    lappend nets $net
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      lappend nets {*}[buffered_nets [[[$iterm getInst] findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend nets {*}[buffered_nets [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $nets
}

proc next_link {net} {
  foreach candidate [buffered_nets $net] {
    foreach iterm [$candidate getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
    }
  }
  return ""
}

proc chain_flops {index} {
  global block scan_in_port scan_out_port
  set flops {}
  set net [port_net "$scan_in_port\[$index\]"]
  while {[set link [next_link $net]] ne ""} {
    lappend flops [$link getInst]
    set net [[[$link getInst] findITerm Q] getNet]
  }
  set port [$block findBTerm "$scan_out_port\[$index\]"]
  if {[lsearch -exact [buffered_nets $net] [$port getNet]] < 0} {
    error "spares: chain $index does not end at its scan-out port ([llength $flops] flops, last net [$net getName])"
  }
  return $flops
}

set chain_clocks {}
set channel [open $build/scan/chains.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) (\S+)} $line -> chain clock]} {
    dict set chain_clocks $chain $clock
  }
}
close $channel

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach entry $spare_flops {
  lassign $entry spare domain
  lassign [inst_center $spare] sx sy
  set best ""
  set best_distance 1e18
  dict for {chain clock} $chain_clocks {
    if {$clock ne $domain} {
      continue
    }
    foreach flop [chain_flops $chain] {
      lassign [inst_center $flop] fx fy
      set distance [expr {abs($fx - $sx) + abs($fy - $sy)}]
      if {$distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
  }

  # The spare takes over the link that left the nearest flop.
  set out [odb::dbNet_create $block "[$spare getName]_scan"]
  [$spare findITerm Q] connect $out
  set link [next_link [[$best findITerm Q] getNet]]
  if {$link ne ""} {
    [$spare findITerm SCD] connect [$link getNet]
    $link connect $out
  } else {
    set port ""
    foreach net [buffered_nets [[$best findITerm Q] getNet]] {
      foreach candidate [$net getBTerms] {
        set port $candidate
      }
    }
    [$spare findITerm SCD] connect [$port getNet]
    $port disconnect
    $port connect $out
  }
}

# Spare flops join the reset and scan-enable trees, which are built again
# over all their sinks. Their buffers are released first, since the place
# stage marked them untouchable.
proc rebuild_tree {net prefix} {
  foreach buffer [lindex [tree_sinks $net] 1] {
    $buffer setDoNotTouch 0
    [[$buffer findITerm X] getNet] setDoNotTouch 0
  }
  build_fanout_tree $net $prefix
}

rebuild_tree [reset_tree_net u_core_reset] core_reset
rebuild_tree [reset_tree_net u_reg_reset] reg_reset
rebuild_tree $scan_enable_net scan_enable
global_connect

# Reports
set channel [open $build/place/chains.rpt w]
set total 0
set lengths {}
dict for {chain clock} $chain_clocks {
  set flops [chain_flops $chain]
  lappend lengths [llength $flops]
  incr total [llength $flops]
}
set longest [tcl::mathfunc::max {*}$lengths]
puts $channel [format "after spares: longest chain %.1f %% over the mean" \
  [expr {100.0 * ($longest * [dict size $chain_clocks] / double($total) - 1.0)}]]
dict for {chain clock} $chain_clocks {
  set flops [chain_flops $chain]
  puts $channel [format "chain %d %-8s %5d flops, %s to %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $channel

set spare_area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    incr cell_count
  }
}
set channel [open $build/place/spares.rpt w]
puts $channel [format "spares: %d groups, %d cells of %d placed (%.2f %%), %.0f um2 of %.0f um2 cell area (%.2f %%)" \
  [llength $report_groups] [llength $spare_insts] $cell_count [expr {100.0 * [llength $spare_insts] / $cell_count}] \
  $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}]]
foreach group $report_groups {
  lassign $group name region x y count flops
  puts $channel [format "%s %-22s %7.1f %7.1f um %2d cells, flops %s" $name $region $x $y $count [join $flops ,]]
}
close $channel
puts "spares: [llength $report_groups] groups, [llength $spare_insts] cells"
