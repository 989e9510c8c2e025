# Power of each spare clock gate's branch when a metal ECO opens it: the gate,
# the buffers below it and the clock pins of its spare flops, at the typical
# corner with the extracted wires. The timer does not follow the tie cell on
# the gate's enable, so it gives every branch the clock's full activity,
# which is the figure wanted here. Closed, the branches draw only leakage in
# the sign-off's power.
source flow/design.tcl

set ::clock_tree_built 1
open_stage final typ
read_spef $build/final/$design.spef
set block [ord::get_db_block]

# Branch cells, from the gate's output down through the tree's buffers
proc branch_cells {gate} {
  set cells [list $gate]
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

proc branch_power {cells} {
  set total 0.0
  foreach inst $cells {
    set total [expr {$total + [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_corner]] 3]}]
  }
  return $total
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match spare_gate_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "spare branches: no spare clock gate in the layout"
}

file mkdir $build/power
set report [open $build/power/spare_branches.rpt w]
set largest 0.0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set cells [branch_cells $gate]
  set masters [lmap cell $cells {[$cell getMaster] getName}]
  set flops [llength [lsearch -all -glob $masters sg13g2_sdf*]]
  set buffers [llength [lsearch -all -glob $masters sg13g2_buf*]]
  set power [branch_power $cells]
  puts $report [format "%-38s %2d flops %2d buffers, open %7.4f mW" [$gate getName] $flops $buffers [expr {$power * 1e3}]]
  set largest [expr {max($largest, $power)}]
}
puts $report [format "largest branch that one spare's use restarts: %.4f mW" [expr {$largest * 1e3}]]
close $report
