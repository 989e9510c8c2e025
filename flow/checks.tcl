# Checks on the placed design: constraints, macros and supplies
source flow/design.tcl

read_timing {slow fast}
read_db $build/place/$design.odb
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
# Each query of the constraints is repeated pattern by pattern, so that one
# pattern that finds nothing shows even beside others that do. The timer
# itself asks for the design's name among ports and clocks, which is no
# constraint.
set ::unmatched {}
set ::top [$block getName]
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::all_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    foreach pattern [lindex $args end] {
      if {$pattern ne $::top && ![llength [::all_COMMAND -quiet {*}[lrange $args 0 end-1] $pattern]]} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    ::all_COMMAND {*}$args
  }]
}
read_constraints
foreach query [lsort -unique $::unmatched] {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints and other gaps
check_setup -verbose > $build/place/check_setup.rpt
if {[file size $build/place/check_setup.rpt] > 0} {
  lappend failures "check_setup reports gaps, see $build/place/check_setup.rpt"
}

# Macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# Supplies
# Every supply pin of every instance must sit on a net of its kind, and each
# supply net must form one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no $kind net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/place/grid_$net.rpt} message]} {
    lappend failures "$net grid: $message"
  }
}

# Verdict
set report [open $build/place/checks.rpt w]
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "[llength $failures] failures"
close $report
if {[llength $failures]} {
  error "[llength $failures] flow checks failed, first: [lindex $failures 0]"
}
