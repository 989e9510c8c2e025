# Balanced buffer trees for the reset and scan enable nets

# Sinks of a net, looking through the buffers and inverter pairs that
# synthesis or an earlier repair put on it. Returns the sink pins and the
# cells passed. A net with a sink behind an odd number of inverters keeps
# its inverters as sinks.
proc tree_sinks {root {through_inverters 1}} {
  set sinks {}
  set passed {}
  set inverted 0
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend passed $inst
        lappend nets [list [[$inst findITerm X] getNet] $parity]
      } elseif {$through_inverters && [regexp {^sg13g2_inv_} $master]} {
        lappend passed $inst
        lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      } else {
        lappend sinks $iterm
        set inverted [expr {$inverted || $parity}]
      }
    }
  }
  if {$inverted} {
    return [tree_sinks $root 0]
  }
  list $sinks $passed
}

proc tree_location {object} {
  set box [[$object getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits located pins into a number of compact groups of near-equal size by
# cutting the longer side of their bounding box in turn.
proc tree_split {pins count} {
  if {$count <= 1} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [tree_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [tree_location $pin] $axis] $pin]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  concat [tree_split [lrange $sorted 0 $cut-1] $first] \
    [tree_split [lrange $sorted $cut end] [expr {$count - $first}]]
}

# One buffer at the centre of its loads, driving them
proc tree_buffer {prefix level loads} {
  global fanout_tree_buffers tree_count
  set block [ord::get_db_block]
  set cell [lindex $fanout_tree_buffers [expr {min($level, [llength $fanout_tree_buffers]) - 1}]]
  set index [incr tree_count($prefix)]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${prefix}_tree_${level}_$index"]
  set net [odb::dbNet_create $block "${prefix}_tree_net_${level}_$index"]
  lappend ::tree_buffers $buffer
  [$buffer findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [tree_location $load] x y
    incr sum_x $x
    incr sum_y $y
    $load connect $net
  }
  set count [llength $loads]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Level 1 buffers drive the sinks, and every sink sees the same number of
# buffers.
proc tree_level {prefix pins level} {
  global fanout_tree_limit
  if {$level == 1} {
    return [tree_buffer $prefix 1 $pins]
  }
  set capacity [expr {int(pow($fanout_tree_limit, $level - 1))}]
  set groups [expr {([llength $pins] + $capacity - 1) / $capacity}]
  set inputs {}
  foreach group [tree_split $pins $groups] {
    lappend inputs [tree_level $prefix $group [expr {$level - 1}]]
  }
  tree_buffer $prefix $level $inputs
}

# Replaces whatever buffering the net has by a balanced tree of at most
# fanout_tree_limit loads per net, placed at the centres of its groups.
proc build_fanout_tree {net prefix} {
  global fanout_tree_limit
  lassign [tree_sinks $net] sinks buffers
  foreach sink $sinks {
    $sink disconnect
  }
  set outputs {}
  foreach buffer $buffers {
    set pin [expr {[$buffer findITerm X] ne "NULL" ? "X" : "Y"}]
    lappend outputs [[$buffer findITerm $pin] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  set levels 1
  while {pow($fanout_tree_limit, $levels) < [llength $sinks]} {
    incr levels
  }
  set ::tree_buffers {}
  set input [tree_level $prefix $sinks $levels]
  $input connect $net
  foreach buffer $::tree_buffers {
    [[$buffer findITerm X] getNet] setDoNotTouch 1
    $buffer setDoNotTouch 1
  }
  puts [format "fanout tree %s: %d sinks, %d levels, replaces %d buffers and inverters" $prefix [llength $sinks] $levels [llength $buffers]]
}

# The net behind a reset synchronizer's test-mode select, which reaches the
# domain's flops. The select follows the last stage, the second of a two-stage
# chain and the fourth of the core reset's chain where that has four.
proc reset_tree_net {synchronizer} {
  set block [ord::get_db_block]
  set stage ""
  set last 0
  foreach inst [$block getInsts] {
    if {[regexp "^[string map {. \\.} $synchronizer]\\.stage(\\d+)" [$inst getName] -> number]
        && [$inst findITerm Q] ne "NULL" && $number > $last} {
      set stage $inst
      set last $number
    }
  }
  if {$last < 2} {
    error "no second or later stage in $synchronizer"
  }
  # Placement may buffer the synchronizer's output ahead of the select, so
  # the search looks through buffers.
  set best ""
  set best_count 0
  foreach iterm [lindex [tree_sinks [[$stage findITerm Q] getNet] 0] 0] {
    set inst [$iterm getInst]
    if {[$inst findITerm X] eq "NULL"} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set count [llength [lindex [tree_sinks $output] 0]]
    if {$count > $best_count} {
      set best $output
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "no select behind $synchronizer"
  }

  # Synthesis may share the inverted reset with logic that reads it, and the
  # flops then hang behind a pair of inverters. The tree starts behind the
  # pair, where the flops are.
  foreach iterm [$best getITerms] {
    set inverter [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_inv_} [[$inverter getMaster] getName]]} {
      continue
    }
    set middle [[$inverter findITerm Y] getNet]
    if {$middle eq "NULL"} {
      continue
    }
    foreach next [$middle getITerms] {
      set pair [$next getInst]
      if {![$next isInputSignal] || ![regexp {^sg13g2_inv_} [[$pair getMaster] getName]]} {
        continue
      }
      set output [[$pair findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set count [llength [lindex [tree_sinks $output] 0]]
      if {$count > $best_count} {
        set best $output
        set best_count $count
      }
    }
  }
  return $best
}
