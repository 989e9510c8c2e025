# Clock gates at the centroid of their sinks, sourced by the place stage
# after global placement where the level sets clock_gates_at_centroid. The
# placer pulls a gate towards the logic of its enable as much as towards its
# sinks, and a gate far from its sinks makes its gated branch run the
# distance on every open cycle. Legalization then finds the nearest free site.
set block [ord::get_db_block]
set moved 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }

  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }

  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  incr moved
}
puts "clock gates at the centroid of their sinks: $moved"
