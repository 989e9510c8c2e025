# Scan: flops to scan flops, a first placement, chains stitched by location
source flow/design.tcl

open_stage floorplan
set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Scan twins
# The database cannot swap to a master with more pins, so each flop is
# replaced by a new instance of its twin under the same name, in the same
# region group.
set scan_enable [port_net $scan_enable_port]
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $twin rename $name
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  lappend flops $twin
}

# First placement, for the flops' locations
global_placement -density $place_density

# Clock domains
# Each flop is traced back through clock gates and buffers to its clock port.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "[$flop getName] has no clock port"
}

set domains {}
foreach flop $flops {
  dict lappend domains [clock_port $flop] $flop
}

# Chains per clock
# No chain mixes the two clocks. The split of the chains between them is the
# one with the shortest longest chain, since that sets the shift time.
set clocks [lsort [dict keys $domains]]
if {[llength $clocks] != 2} {
  error "expected flops on two clocks, found [llength $clocks]: $clocks"
}
lassign $clocks first_clock second_clock
set first_count [llength [dict get $domains $first_clock]]
set second_count [llength [dict get $domains $second_clock]]
set best_spread 1e9
for {set chains 1} {$chains < $scan_chains} {incr chains} {
  set lengths [list \
    [expr {ceil(double($first_count) / $chains)}] [expr {floor(double($first_count) / $chains)}] \
    [expr {ceil(double($second_count) / ($scan_chains - $chains))}] [expr {floor(double($second_count) / ($scan_chains - $chains))}]]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] * $scan_chains / ($first_count + $second_count) - 1.0}]
  if {$spread < $best_spread} {
    set best_spread $spread
    set chain_count [dict create $first_clock $chains $second_clock [expr {$scan_chains - $chains}]]
  }
}

# Order by location
# Flops are taken in a serpentine through horizontal bands of the core, and
# each clock's sequence is cut into equal runs, so every chain stays local.
set band [expr {[ord::microns_to_dbu 60.0]}]
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A chain may not end on the first stage of a reset synchronizer.
proc first_stage {flop} {
  global reset_ports
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach port [$net getBTerms] {
    if {[$port getName] in $reset_ports} {
      return 1
    }
  }
  return 0
}

set chains {}
foreach clock $clocks {
  set ordered [serpentine [dict get $domains $clock] $band]
  set count [dict get $chain_count $clock]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$index * $total / $count}]
    set end [expr {($index + 1) * $total / $count - 1}]
    set chain [lrange $ordered $start $end]
    if {[first_stage [lindex $chain end]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    lappend chains [list $clock $chain]
  }
}

# Stitching
# A port that synthesis tied low loses its tie cells once nothing else reads
# them.
proc drop_unloaded {net} {
  global block
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    drop_unloaded $input
  }
}

set report [open $build/scan/chains.rpt w]
puts $report [format "split: %s, longest chain %.1f %% over the mean" $chain_count [expr {100.0 * $best_spread}]]
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set previous [port_net "$scan_in_port\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
  }
  set port [$block findBTerm "$scan_out_port\[$index\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    drop_unloaded $old
  }
  $port connect $previous
  puts $report [format "chain %d %-8s %5d flops, %s to %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report

save_stage scan
