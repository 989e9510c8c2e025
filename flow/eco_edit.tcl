# ECO edit: the patch's cells and registers in the routed frozen database
source flow/eco_settings.tcl

set ::clock_tree_built 1
read_timing {slow fast}
read_db $::env(ECO_START)
read_constraints
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set stage_dir $build/edit
file mkdir $stage_dir

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_point {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [center [$driver getInst]]
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "[$net getName] has no driver"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL"
        && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      incr count
    }
  }
  incr count [llength [$net getBTerms]]
  return $count
}

# The flow marks the reset and scan enable trees dont_touch against repair.
# A new sink is joined with the mark lifted for that one connection.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  $iterm connect $net
  if {$held} {
    $net setDoNotTouch 1
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the routed database"
  }
  return $net
}

# Fill and decap out of the way
# The patch needs free sites, and every gap of the rows holds a filler. Each
# one is noted, and after legalization those that the new cells do not cover
# go back under their own names.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
  }
}
remove_fillers
puts "eco: [llength $fillers] fill and decap cells lifted"

set frozen_insts {}
foreach inst [$block getInsts] {
  dict set frozen_insts [$inst getName] 1
}

# Only the new cells move: every other cell is locked for legalization and
# put back to its own status after it.
proc legalize_new_cells {} {
  global block frozen_insts
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_insts [$inst getName]] && [$inst isPlaced] && [$inst getPlacementStatus] ne "LOCKED"} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

global_route -start_incremental

# Registers and cells of the patch
set new_insts {}
set new_nets {}
proc new_net {name} {
  global block new_nets
  if {[dict exists $new_nets $name]} {
    return [dict get $new_nets $name]
  }
  if {[$block findNet $name] ne "NULL"} {
    error "net $name already exists"
  }
  set net [odb::dbNet_create $block $name]
  dict set new_nets $name $net
  return $net
}

proc create_inst {name master_name} {
  global db block new_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lappend new_insts $inst
  return $inst
}

set registers {}
set pin_sets {}
foreach entry $eco_registers {
  lassign $entry name master clock q_net pins
  set inst [create_inst $name [dict get $scan_twins $master]]
  [$inst findITerm Q] connect [new_net $q_net]
  dict set registers $name [list $inst $clock $pins]
  lappend pin_sets $name $pins
}

set cells {}
foreach entry $eco_cells {
  lassign $entry name master original pins output_pin output_net
  set inst [create_inst $name $master]
  [$inst findITerm $output_pin] connect [new_net $output_net]
  dict set cells $name [list $inst $pins]
  lappend pin_sets $name $pins
}

# References that point to one net of the patch or to a few routed nets are
# anchors of placement. The rest (resets, wide buffer trees) follow the cell.
proc anchor_points {pins} {
  set points {}
  dict for {pin reference} $pins {
    lassign $reference kind data
    if {$kind eq "routed" && [llength $data] <= 3} {
      foreach name $data {
        lappend points [net_point [find_net $name]]
      }
    }
  }
  return $points
}

# Places by averaging
# Each new cell goes to the mean of its routed anchors, its patch neighbours
# and the registers that it feeds, repeated until the places settle.
set position {}
set neighbours {}
dict for {name entry} $cells {
  lassign $entry inst pins
  dict set neighbours $name {}
}
dict for {name entry} $registers {
  dict set neighbours $name {}
}
set driver_of {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set driver_of [[$iterm getNet] getName] [$inst getName]
    }
  }
}
foreach {name pins} $pin_sets {
  dict for {pin reference} $pins {
    lassign $reference kind data
    if {$kind eq "new" && [dict exists $driver_of $data]} {
      set other [dict get $driver_of $data]
      dict lappend neighbours $name $other
      dict lappend neighbours $other $name
    }
  }
}
set anchors {}
foreach {name pins} $pin_sets {
  dict set anchors $name [anchor_points $pins]
}
foreach entry $eco_rewired {
  lassign $entry name pin reference
  lassign $reference kind data
  if {$kind eq "new" && [dict exists $driver_of $data]} {
    dict lappend anchors [dict get $driver_of $data] [center [$block findInst $name]]
  }
}

set all_points [concat {*}[dict values $anchors]]
set start [list [expr {[tcl::mathop::+ {*}[lmap p $all_points {lindex $p 0}]] / [llength $all_points]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $all_points {lindex $p 1}]] / [llength $all_points]}]]
dict for {name points} $anchors {
  dict set position $name $start
}
for {set round 0} {$round < 50} {incr round} {
  dict for {name points} $anchors {
    foreach other [dict get $neighbours $name] {
      lappend points [dict get $position $other]
    }
    if {[llength $points] == 0} {
      continue
    }
    dict set position $name [list \
      [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}] \
      [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]]
  }
}

# Routed net of a reference: among the copies with fanout to spare, the
# one with a load nearest to the new pin. Where the copies form a buffer
# tree (resets, wide selects), only its leaves count, so that no trunk takes
# a branch.
proc nearest_load {net point} {
  set best 1e12
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set best [expr {min($best, [distance [center [$iterm getInst]] $point])}]
    }
  }
  foreach port [$net getBTerms] {
    set best [expr {min($best, [distance [net_point $net] $point])}]
  }
  return $best
}

proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {sg13g2_[bi][un][fv]_*} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc routed_net {names point} {
  global max_fanout
  set nets [lmap name $names {find_net $name}]
  if {[llength $nets] > 3} {
    set leaves [lmap net $nets {expr {[is_leaf $net] ? $net : [continue]}}]
    if {[llength $leaves] > 0} {
      set nets $leaves
    }
  }
  set best ""
  set best_full ""
  foreach net $nets {
    set length [nearest_load $net $point]
    if {[load_count $net] < $max_fanout} {
      if {$best eq "" || $length < [lindex $best 1]} {
        set best [list $net $length]
      }
    } elseif {$best_full eq "" || $length < [lindex $best_full 1]} {
      set best_full [list $net $length]
    }
  }
  if {$best eq ""} {
    set best $best_full
  }
  return [lindex $best 0]
}

proc reference_net {reference point} {
  lassign $reference kind data
  if {$kind eq "new"} {
    global new_nets
    if {![dict exists $new_nets $data]} {
      error "patch net $data has no driver"
    }
    return [dict get $new_nets $data]
  }
  routed_net $data $point
}

# Inputs of the new cells and registers
dict for {name entry} $cells {
  lassign $entry inst pins
  set point [dict get $position $name]
  dict for {pin reference} $pins {
    join_net [$inst findITerm $pin] [reference_net $reference $point]
  }
}
dict for {name entry} $registers {
  lassign $entry inst clock pins
  set point [dict get $position $name]
  dict for {pin reference} $pins {
    join_net [$inst findITerm $pin] [reference_net $reference $point]
  }
}

# Rewired register inputs, and the logic that the change leaves dead
set removed {}
proc drop_dead {net} {
  global removed antenna_diode
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
      lappend diodes [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach inst [concat $diodes [list $driver]] {
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_dead $input
  }
}

set touched {}
foreach entry $eco_rewired {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  join_net $iterm [reference_net $reference [center $inst]]
  lappend touched [$iterm getNet]
  drop_dead $old
}
puts "eco: [llength $removed] cells left dead and removed"

# Places of the new cells
dict for {name point} $position {
  set inst [$block findInst $name]
  lassign $point x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
adopt_region_cells

legalize_new_cells

# Clock of each register: the nearest leaf of its own clock's ungated tree
proc clock_source {net gated_ok} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[$inst findITerm GATE] ne "NULL"} {
      if {!$gated_ok} {
        return ""
      }
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
set domain_flops {}
set source_cache {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0 || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![dict exists $source_cache $key]} {
    dict set source_cache $key [list [clock_source $net 0] [clock_source $net 1]]
  }
  lassign [dict get $source_cache $key] ungated domain
  if {$ungated ne ""} {
    dict set leaves $key $ungated
  }
  dict lappend domain_flops $domain $inst
}

dict for {name entry} $registers {
  lassign $entry inst clock pins
  set point [center $inst]
  set best ""
  dict for {leaf port} $leaves {
    if {$port ne $clock} {
      continue
    }
    set net [$block findNet $leaf]
    if {[load_count $net] >= $max_fanout} {
      continue
    }
    set length [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? [distance [center [$iterm getInst]] $point] : 1e12}
    }]]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $net $length]
    }
  }
  if {$best eq ""} {
    error "$name: no leaf of $clock with room"
  }
  join_net [$inst findITerm CLK] [lindex $best 0]
  lappend touched [lindex $best 0]
  puts [format "eco: %s on clock leaf %s, %.1f um from its nearest sink" $name [[lindex $best 0] getName] \
    [ord::dbu_to_microns [lindex $best 1]]]
}

# Scan
# A new register joins the chain of its clock at the link that grows least
# by it: after register A and ahead of what A's scan path fed.
# The scan path out of a net: through buffers and inverter pairs, which
# repair puts on some register outputs, to the next scan input or output port
proc scan_next {net port_name} {
  set frontier [list $net 0]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach {net inverted} $frontier {
      foreach port [$net getBTerms] {
        if {!$inverted && ([$port getName] eq $port_name || [string match $port_name [$port getName]])} {
          return [list port $port $net]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {!$inverted && [[$iterm getMTerm] getName] eq "SCD"} {
          return [list pin $iterm $net]
        }
        if {[string match sg13g2_buf_* $master]} {
          lappend next [[$inst findITerm X] getNet] $inverted
        } elseif {[string match sg13g2_inv_* $master]} {
          lappend next [[$inst findITerm Y] getNet] [expr {!$inverted}]
        }
      }
    }
    set frontier $next
  }
  return ""
}

proc scan_successor {flop} {
  set found [scan_next [[$flop findITerm Q] getNet] "$::scan_out_port*"]
  if {$found eq ""} {
    error "[$flop getName] has no scan successor"
  }
  return $found
}

proc sink_point {kind object} {
  if {$kind eq "pin"} {
    return [center [$object getInst]]
  }
  set box [$object getBBox]
  list [$box xMin] [$box yMin]
}

dict for {name entry} $registers {
  lassign $entry inst clock pins
  set point [center $inst]
  set nearest [lsort -integer -index 1 [lmap flop [dict get $domain_flops $clock] {
    list $flop [distance [center $flop] $point]
  }]]
  set best ""
  foreach candidate [lrange $nearest 0 19] {
    lassign $candidate flop length
    lassign [scan_successor $flop] kind sink link
    set sink_at [sink_point $kind $sink]
    set growth [expr {$length + [distance $point $sink_at] - [distance [center $flop] $sink_at]}]
    if {$best eq "" || $growth < [lindex $best 0]} {
      set best [list $growth $flop $kind $sink $link]
    }
  }
  lassign $best growth flop kind sink link
  set q_net [[$inst findITerm Q] getNet]
  $sink disconnect
  $sink connect $q_net
  join_net [$inst findITerm SCD] $link
  lappend touched $link

  set enable ""
  foreach candidate $nearest {
    set net [[[lindex $candidate 0] findITerm SCE] getNet]
    if {[load_count $net] < $max_fanout} {
      set enable $net
      break
    }
  }
  if {$enable eq ""} {
    error "$name: no scan enable net with room nearby"
  }
  join_net [$inst findITerm SCE] $enable
  lappend touched $enable
  dict lappend domain_flops $clock $inst
  puts [format "eco: %s in scan after %s, link %.1f um longer" $name [$flop getName] [ord::dbu_to_microns $growth]]
}

# Chains as stitched now, traced from each scan input
proc trace_chain {index} {
  global block
  set net [[$block findBTerm "$::scan_in_port\[$index\]"] getNet]
  set flops {}
  for {set guard 0} {$guard < 100000} {incr guard} {
    set found [scan_next $net "$::scan_out_port\[$index\]"]
    if {$found eq ""} {
      error "chain $index breaks after [llength $flops] flops"
    }
    lassign $found kind object
    if {$kind eq "port"} {
      return $flops
    }
    set flop [$object getInst]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  error "chain $index does not end"
}

set lengths {}
set report [open $stage_dir/chains.rpt w]
set chain_lines {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [trace_chain $index]
  set clock [clock_source [[[lindex $chain 0] findITerm CLK] getNet] 1]
  lappend lengths [llength $chain]
  lappend chain_lines [format "chain %d %-8s %5d flops, %s to %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
set mean [expr {[tcl::mathop::+ {*}$lengths] / double($scan_chains)}]
puts $report [format "chains traced after the ECO, longest chain %.1f %% over the mean, shortest %.1f %% under it" \
  [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] / $mean - 1.0)}] [expr {100.0 * (1.0 - [tcl::mathfunc::min {*}$lengths] / $mean)}]]
puts $report [join $chain_lines \n]
close $report

# Repair of the new nets
# Unchanged cells are dont_touch, so that repair buffers the nets that the
# patch loads beyond their fanout or slew limits and delays the new hold
# paths, but resizes or moves none of the frozen cells.
foreach inst [$block getInsts] {
  if {[dict exists $frozen_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin $eco_hold_margin
legalize_new_cells
foreach inst [$block getInsts] {
  if {[dict exists $frozen_insts [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_insts [$inst getName]]} {
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
}

# Fill and decap back in the rows
set covered {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set lifted 0
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  set y_end [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $covered {
    lassign $box lx ly ux uy
    if {$x < $ux && $x_end > $lx && $y < $uy && $y_end > $ly} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend removed [list $name $master_name]
    incr lifted
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO1_FILLER_ [concat $decap_cells $fill_cells]
global_connect
puts "eco: $restored fill and decap cells back in place, $lifted under new cells"

# Wires of every net whose pins changed
foreach net [concat $touched [dict values $new_nets]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
check_placement

estimate_parasitics -global_routing
save_stage edit

# Change lists and reports
set channel [open $stage_dir/added.txt w]
foreach inst $new_insts {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
set channel [open $stage_dir/removed.txt w]
foreach entry $removed {
  puts $channel [join $entry]
}
close $channel
# Exceptions of the sign-off's frozen check: the removed cells, and the new
# registers, which are new sinks of the clock tree
set channel [open $stage_dir/frozen_except.toml w]
puts $channel "# generated by flow/eco_edit.tcl from the ECO patch (make eco-edit writes build/eco/edit/frozen_except.toml), do not edit"
puts $channel "\[frozen\]"
set names {}
foreach entry $removed {
  lassign $entry name master
  if {$master ni [concat $decap_cells $fill_cells]} {
    lappend names $name
  }
}
lappend names {*}[dict keys $registers]
puts $channel "except = \[\n[join [lmap name $names {format {  "%s",} [string map {\\ \\\\ \" \\\"} $name]}] \n]\n\]"
close $channel

set channel [open $stage_dir/rerouted.txt w]
foreach net [lsort -unique [lmap net [concat $touched [dict values $new_nets]] {$net getName}]] {
  puts $channel $net
}
close $channel

report_slack $stage_dir/timing.rpt
report_clock_tree $stage_dir/clock.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -corner slow > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -corner fast > $stage_dir/hold.rpt
set patch_cells [get_cells [lmap inst $new_insts {string map {[ \\[ ] \\]} [$inst getName]}]]
report_checks -path_delay max -through [get_pins -of_objects $patch_cells] -group_path_count 10 -corner slow > $stage_dir/setup_patch.rpt
report_checks -path_delay min -through [get_pins -of_objects $patch_cells] -group_path_count 10 -corner fast > $stage_dir/hold_patch.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
