# Power of one layout stage at the typical corner, with the workload's activity
source flow/design.tcl

set stage $::env(STAGE)
set scope [split $::env(ACTIVITY_SCOPE) /]
set report_file $::env(POWER_REPORT)
set folder [file dirname $report_file]
file mkdir $folder

# Functional mode
# The clocks are propagated from the clock tree stage on. At placement the
# clock nets are still ideal.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$stage ne "place"}]
open_stage $stage typ
if {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Net activity
# The simulation's SAIF has one line for each net of the scope. Names are
# compared without their escapes, which the SAIF and the database place
# differently.
set nets [dict create]
set header {}
set path {}
set saif [open $::env(ACTIVITY)]
while {[gets $saif line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\((TIMESCALE|DURATION|DIVIDER) } $line]} {
    lappend header $line
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend path [string map {\\ {}} $name]
  } elseif {$line eq "(NET"} {
    lappend path NET
  } elseif {$line eq ")"} {
    set path [lrange $path 0 end-1]
  } elseif {$path eq [list {*}$scope NET] && [regexp {^\((\S+) (.*)\)$} $line -> name counts]} {
    dict set nets [string map {\\ {}} $name] $counts
  }
}
close $saif

# Pin activity
# read_saif gives activity to pins alone, so every pin takes the line of its
# net.
proc saif_name {name} {
  string map {[ \\[ ] \\] . \\. / \\/} [string map {\\ {}} $name]
}

set pin_activity $folder/pins.saif
set pins [open $pin_activity w]
puts $pins "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n[join $header \n]"
foreach level $scope {
  puts $pins "(INSTANCE [saif_name $level]"
}
puts $pins "(NET"
foreach bterm [$block getBTerms] {
  set net [string map {\\ {}} [[$bterm getNet] getName]]
  if {[dict exists $nets $net]} {
    puts $pins "([saif_name [$bterm getName]] [dict get $nets $net])"
  }
}
puts $pins ")"
foreach inst [$block getInsts] {
  set lines {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set net [string map {\\ {}} [[$iterm getNet] getName]]
    if {[dict exists $nets $net]} {
      lappend lines "([saif_name [[$iterm getMTerm] getName]] [dict get $nets $net])"
    }
  }
  if {[llength $lines]} {
    puts $pins "(INSTANCE [saif_name [$inst getName]]\n(NET\n[join $lines \n]\n)\n)"
  }
}
puts $pins [string repeat ")\n" [expr {[llength $scope] + 1}]]
close $pins
read_saif -scope [join $scope /] $pin_activity

# Annotated pins
report_activity_annotation > $folder/annotation.rpt
set annotated 0
set all 0
set annotation [open $folder/annotation.rpt]
while {[gets $annotation line] >= 0} {
  if {[regexp {^(\S+) +(\d+)$} $line -> source count]} {
    incr all $count
    if {$source eq "saif"} {
      incr annotated $count
    }
  }
}
close $annotation
set fraction [expr {$all ? double($annotated) / $all : 0.0}]

# Power by class
report_power -corner typ -digits 4 > $folder/power_typ.rpt
set power [dict create]
set table [open $folder/power_typ.rpt]
while {[gets $table line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total) +\S+ +\S+ +\S+ +(\S+)} $line -> class watts]} {
    dict set power $class [expr {$watts * 1000.0}]
  }
}
close $table

# Report
# Each line also goes to the log, which make shows when the estimate fails.
set lines [list [format "%s/%s at the typical corner, workload activity on %d of %d pins (%.1f%%)" \
  $::env(BUILD_DIR) $stage $annotated $all [expr {100.0 * $fraction}]]]
set missing 0
foreach {class label} {Clock "clock network" Sequential sequential Combinational combinational Macro macro Total total} {
  if {[dict exists $power $class]} {
    lappend lines [format "%-14s %8.3f mW" $label [dict get $power $class]]
  } else {
    lappend lines "FAIL no $class row in $folder/power_typ.rpt"
    set missing 1
  }
}

# The estimate stands only on the workload's own activity, so it fails when
# too few pins have it.
set low [expr {$fraction < 0.9}]
if {$low} {
  lappend lines [format "FAIL %.1f%% of the pins annotated from %s at %s, below 90%%" \
    [expr {100.0 * $fraction}] $::env(ACTIVITY) [join $scope /]]
}

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$missing || $low} {
  exit 1
}
