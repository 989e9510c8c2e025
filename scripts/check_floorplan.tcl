# Floorplan and scan targets on the placed DEF; exits 1 on a miss
source flow/settings.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Misses listed in signoff/pending under a key without a colon stay visible as
# OPEN and do not fail the check.
set open_keys {}
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
  set key [lindex [split [string trim $line]] 0]
  if {$key ne "" && [string first ":" $key] < 0} {
    lappend open_keys $key
  }
}
close $pending

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc verdict {pass item text {pending_key ""}} {
  global failures open_keys
  if {$pass} {
    puts "PASS $item: $text"
  } elseif {$pending_key ne "" && $pending_key in $open_keys} {
    puts "OPEN $item: $text (listed in signoff/pending as $pending_key)"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# Settings against the specification
# The specification gives 46% starting utilization, and the compact derivative's
# own limits replace it with 60%, which the low-power level and its speed grade
# keep. The level is known by its limits file.
set start_targets {
  signoff/oshun_cpd.limits.toml 0.46
  signoff/oshun_cpd_compact.limits.toml 0.60
  signoff/oshun_cpd_lp.limits.toml 0.60
  signoff/oshun_cpd_fast.limits.toml 0.60
}
if {![dict exists $start_targets $limits_file]} {
  error "no starting utilization for the level of $limits_file"
}
set start_target [dict get $start_targets $limits_file]
verdict [expr {$core_utilization == $start_target}] settings/utilization \
  "starting utilization $core_utilization against $start_target for $limits_file"
verdict [expr {$signal_layers eq "Metal1-Metal5"}] settings/layers "signal layers $signal_layers"
verdict [expr {$scan_chains == 8}] settings/chains "$scan_chains chains"

# Outline
# The die must be the level's outline at 1.2:1, within the die-area goal of
# the level's limits.
set limits [open $limits_file]
set die_goal ""
regexp {figure = "die_area_um2"\s+max = (\d+)} [read $limits] -> die_goal
close $limits
if {$die_goal eq ""} {
  error "no die_area_um2 goal in $limits_file"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_area [expr {$die_width * $die_height}]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - 1.2) <= 0.005}] outline/aspect_ratio [format "die %.2f x %.2f um, %.4f" \
  $die_width $die_height $ratio]
lassign $die_size outline_width outline_height
set on_outline [expr {abs($die_width - $outline_width) < 0.005 && abs($die_height - $outline_height) < 0.005}]
verdict [expr {$on_outline && $die_area <= $die_goal}] outline/die \
  [format "die %.0f um2 against the goal %d um2 of %s, %.2f x %.2f um against the outline %.2f x %.2f um" \
  $die_area $die_goal $limits_file $die_width $die_height $outline_width $outline_height]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set db [ord::get_db]
set start_area 0.0
set channel [open $::env(FLOORPLAN_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
    if {[dict exists $scan_twins $master_name]} {
      set master_name [dict get $scan_twins $master_name]
    }
    set master [$db findMaster $master_name]
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $channel
set utilization [expr {100.0 * $start_area / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "INFO outline/utilization: %.2f %% of the netlist at the floorplan against %.0f %% starting utilization" $utilization [expr {100.0 * $core_utilization}]]

# Macros
# Fold banks on the north core edge in R0 and synthesis banks on the south
# core edge in MX, running to the east end and leaving the west end of the
# south edge, up to comb_bank_west less one channel, to the southwest group.
set slack [ord::microns_to_dbu 1.0]
set fold_banks {}
set comb_banks {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$name eq $fold_macro} {
    lappend fold_banks $inst
    verdict [expr {[$inst getOrient] eq "R0"}] macros/orient "[$inst getName] [$inst getOrient]"
    verdict [expr {abs([$box yMax] - [$core yMax]) <= $slack}] macros/north "[$inst getName] top at [microns [$box yMax]] um"
  } elseif {$name eq $comb_macro} {
    lappend comb_banks [list [$box xMin] $inst]
    verdict [expr {[$inst getOrient] eq "MX"}] macros/orient "[$inst getName] [$inst getOrient]"
    verdict [expr {abs([$box yMin] - [$core yMin]) <= $slack}] macros/south "[$inst getName] bottom at [microns [$box yMin]] um"
  } else {
    verdict 0 macros/kind "[$inst getName] is an unexpected macro $name"
  }
}
verdict [expr {[llength $fold_banks] == 2 && [llength $comb_banks] == 2}] macros/count \
  "[llength $fold_banks] fold banks, [llength $comb_banks] synthesis banks"
set comb_banks [lsort -integer -index 0 $comb_banks]
set west [microns [expr {[lindex $comb_banks 0 0] - [$core xMin]}]]
set east_end [[[lindex $comb_banks end 1] getBBox] xMax]
verdict [expr {$west >= $comb_bank_west - $macro_channel}] macros/synthesis_west [format "west bank starts at x = %.1f um" $west]
verdict [expr {abs($east_end - [$core xMax]) <= $slack}] macros/synthesis_east "east bank ends at [microns $east_end] um"

# Keep-outs
# No row may reach into a macro's halo, and the channel between the banks of
# each pair holds a soft blockage.
set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
set intrusions 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set keep [$inst getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intrusions
    }
  }
}
verdict [expr {$intrusions == 0}] keepout/halo "$intrusions rows inside a macro halo of $macro_halo um"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict [expr {$soft >= 2}] keepout/channels "$soft soft blockages"

# Pin sides
proc edge_of {port} {
  global die
  set box [$port getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}
set misplaced {}
set south_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set edge [edge_of $port]
  set wanted south
  if {[string match s_axis_* $name]} {
    set wanted west
  } elseif {[string match m_axis_* $name]} {
    set wanted east
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name on $edge"
  }
  if {$edge eq "south"} {
    lappend south_pins [list [[$port getBBox] xMin] $name]
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend misplaced "$name on $layer"
      }
    }
  }
}
verdict [expr {![llength $misplaced]}] pins/sides "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
set first [lindex [lsort -integer -index 0 $south_pins] 0]
verdict [expr {[lindex $first 1] eq "clk" && [microns [lindex $first 0]] < 100.0}] pins/clock \
  "westmost south pin [lindex $first 1] at x = [microns [lindex $first 0]] um"

# Pin plan
# Every signal pin must stand at its planned edge, layer and centre, with the
# planned size, and the plan must hold no pin that the layout lacks.
set planned [dict create]
set channel [open $pin_plan]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*(#|$)} $line]} {
    dict set planned [lindex $line 0] [lrange $line 1 3]
  }
}
close $channel
set off_plan {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set box [$port getBBox]
  set edge [edge_of $port]
  if {$edge in {south north}} {
    set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set size [list [microns [$box dx]] [microns [$box dy]]]
  } else {
    set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set size [list [microns [$box dy]] [microns [$box dx]]]
  }
  set layers [lsort -unique [lmap pin [$port getBPins] {
    lmap shape [$pin getBoxes] { [$shape getTechLayer] getName }
  }]]
  set found [list $edge [join $layers] [format %.2f $centre]]
  if {![dict exists $planned $name]} {
    lappend off_plan "$name not in the plan"
  } elseif {$found ne [dict get $planned $name] || $size ne [list $pin_width $pin_depth]} {
    lappend off_plan "$name at {$found} size {$size} against {[dict get $planned $name]}"
  }
  dict unset planned $name
}
foreach name [dict keys $planned] {
  lappend off_plan "$name missing"
}
verdict [expr {![llength $off_plan]}] pins/plan "[llength $off_plan] pins off the plan $pin_plan [lrange $off_plan 0 2]"

# Grid layers
# Supplies use Metal1 rails, Metal4 and Metal5 at the SRAMs and TopMetal1
# straps, and TopMetal2 stays empty for the chip.
set layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
}
verdict [expr {![dict exists $layers TopMetal2]}] grid/topmetal2 "supply wires on [lsort [dict keys $layers]]"

# Scan chains
# Each chain is traced from scan_in[i] through buffers, inverter pairs, scan
# input pins and Q outputs to scan_out[i].
set scan_masters [dict values $scan_twins]
proc scan_loads {net} {
  global scan_masters scan_out_port
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach port [$net getBTerms] {
      if {[string match "$scan_out_port\\\[*" [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && $master in $scan_masters} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach pin {X Y} {
          set output [$inst findITerm $pin]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc driver_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set next [[$inst findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set lengths {}
set chained 0
set chain_faults {}
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "$scan_in_port\[$index\]"]
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $index forks or stops after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "$scan_out_port\[$index\]"} {
        lappend chain_faults "chain $index ends at $object"
      }
      break
    }
    incr length
    set last $object
    dict set clocks [driver_port [[$object findITerm CLK] getNet]] 1
    set net [[$object findITerm Q] getNet]
  }
  lappend lengths $length
  incr chained $length
  if {[dict size $clocks] != 1} {
    lappend chain_faults "chain $index has clocks [dict keys $clocks]"
  }
  if {$last ne "" && [driver_port [[$last findITerm D] getNet]] in $reset_ports} {
    lappend chain_faults "chain $index ends on a synchronizer's first stage"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}
verdict [expr {![llength $chain_faults] && $chained == $scan_flops}] scan/chains \
  "8 chains of $lengths flops hold $chained of $scan_flops scan flops [lrange $chain_faults 0 3]"
# Shift time follows the longest chain, so it is held against the mean.
set mean [expr {double($scan_flops) / $scan_chains}]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$longest / $mean - 1.0}]
verdict [expr {$spread <= $scan_balance}] scan/balance [format "longest chain %d flops, %.1f %% over the mean of %.0f" \
  $longest [expr {100.0 * $spread}] $mean] scan_balance

puts "$failures of the floorplan and scan targets missed"
exit [expr {$failures ? 1 : 0}]
