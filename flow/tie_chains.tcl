# Constant nets buffered by the placer go back to a tie cell at each load,
# sourced by the place stage where the level sets local_ties. The placer's
# timing buffers can string a tie's loads across the die behind buffers and
# inverters, and no repair sees the slew of a constant net, which sign-off
# still holds to the limit.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]
set tie_pins [dict create 1 L_HI 0 L_LO]
set replaced 0
set removed {}

set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {($master eq "sg13g2_tiehi" || $master eq "sg13g2_tielo") && ![$inst isDoNotTouch]} {
    lappend ties $inst
  }
}

foreach tie $ties {
  set master [[$tie getMaster] getName]
  set value [expr {$master eq "sg13g2_tiehi" ? 1 : 0}]
  set root [[$tie findITerm [dict get $tie_pins $value]] getNet]
  if {$root eq "NULL" || [$root isDoNotTouch]} {
    continue
  }

  # Loads behind the buffers and inverters, with the value each one sees
  set chain {}
  set loads {}
  set ports 0
  set nets [list [list $root $value]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net level
    incr ports [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $cell] && ![$inst isDoNotTouch]} {
        lappend chain $inst
        lappend nets [list [[$inst findITerm X] getNet] $level]
      } elseif {[regexp {^sg13g2_inv_} $cell] && ![$inst isDoNotTouch]} {
        lappend chain $inst
        lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $level}]]
      } else {
        lappend loads [list $pin $level]
      }
    }
  }
  if {![llength $chain] || $ports} {
    continue
  }

  # A tie beside each load, then the chain goes
  foreach entry $loads {
    lassign $entry pin level
    set inst [$pin getInst]
    set name "[$inst getName]_[[$pin getMTerm] getName]_tie"
    set local [odb::dbInst_create $block [dict get $tie_masters $level] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $pin disconnect
    $pin connect $net
    [$local findITerm [dict get $tie_pins $level]] connect $net
    set box [$pin getBBox]
    $local setLocation [$box xMin] [$box yMin]
    $local setPlacementStatus PLACED
    incr replaced
  }
  foreach inst $chain {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$pin isOutputSignal]} {
        lappend removed $net
      }
    }
    odb::dbInst_destroy $inst
  }
  lappend removed $root
  odb::dbInst_destroy $tie
}
foreach net [lsort -unique $removed] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
global_connect
puts "tie chains: $replaced loads given ties of their own"
