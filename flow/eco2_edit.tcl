# ECO 2 edit: the fix of MR-3 mapped by hand onto spare cells of revision B
#
# Only connections change. Each spare input leaves its group's tie net for a
# signal of the design, each used output drives a new net, and the two read
# data registers take their new next state. The wires of every net whose pins
# changed are removed, and the route stage draws them again.
source flow/eco2_settings.tcl
source flow/fanout_tree.tcl

set ::clock_tree_built 1
read_timing {slow fast}
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: $name/$pin has no net"
  }
  return $net
}

# Design signals that the fix reads
# Each is found from a cell or port of the routed design that the fixed RTL
# shares with the frozen one, and its driver is checked before use.
# An input is taken where it reaches the logic, behind its port buffer and
# any hold buffers, since the pins of the port buffer itself are boxed in by
# the port's wire.
proc port_input {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set buffers 0
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set next ""
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
    incr buffers
  }
  if {!$buffers} {
    error "eco2: no input buffer behind $name"
  }
  return $net
}

proc driven_by {net cell_pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match $cell_pattern $master]} {
        error "eco2: [$net getName] is driven by $master, not $cell_pattern"
      }
      return $net
    }
  }
  error "eco2: [$net getName] has no driver"
}

# Every net whose pins change is routed again in Metal1 to Metal3 alone, so a
# signal is taken from a net whose present wiring keeps off the held layers:
# the net itself, or else the nearest copy of it behind buffers or pairs of
# inverters.
proc held_layers {net} {
  global eco2_held_layers
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set names [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
    } else {
      set names [list [[$shape getTechLayer] getName]]
    }
    foreach name $names {
      if {$name in $eco2_held_layers} {
        lappend layers $name
      }
    }
  }
  lsort -unique $layers
}

proc buffered_copies {net {inverted 0}} {
  set copies {}
  if {!$inverted} {
    lappend copies $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      lappend copies {*}[buffered_copies [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend copies {*}[buffered_copies [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $copies
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc routable_copy {net near} {
  lassign [[find_inst $near] getLocation] x y
  set best ""
  set best_distance 1e18
  foreach copy [buffered_copies $net] {
    if {[llength [held_layers $copy]] || [load_count $copy] >= $::max_fanout} {
      continue
    }
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco2: [$net getName] and its buffered copies all have wiring on [held_layers $net]"
  }
  return $best
}

# A reset is taken from a leaf of its tree that has room for one more load
# within the fanout limit.
proc reset_leaf {root near} {
  global max_fanout
  set candidates {}
  foreach copy [buffered_copies $root] {
    if {[load_count $copy] < $max_fanout} {
      lappend candidates $copy
    }
  }
  set best ""
  set best_distance 1e18
  lassign [[find_inst $near] getLocation] x y
  foreach copy $candidates {
    if {[llength [held_layers $copy]]} {
      continue
    }
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco2: no leaf of [$root getName] has room for a load"
  }
  return $best
}

set rdata13 {u_regs.s_axil_rdata[13]$_DFFE_PP0P_}
set rdata0 {u_regs.s_axil_rdata[0]$_DFFE_PP0P_}
set target1 {u_regs.read_target[1]$_DFFE_PP0P_}
set signals [dict create \
  core_rst_n [reset_leaf [driven_by [reset_tree_net u_core_reset] sg13g2_mux2_*] spare_27_inv_a] \
  ctrl_write [driven_by [pin_net _72560_ X] sg13g2_and2_*] \
  wdata5 [routable_copy [port_input {s_axil_wdata[5]}] spare_27_and2] \
  wstrb0 [routable_copy [port_input {s_axil_wstrb[0]}] spare_27_nand2] \
  read_fire_n [driven_by [pin_net _38563_ A] sg13g2_nand2_*] \
  read_status [driven_by [pin_net _41692_ X] sg13g2_and2_*] \
  target_id_or_config [driven_by [pin_net _38815_ Y] sg13g2_nor2_*] \
  target1_next [pin_net $target1 D] \
  target1_copy [pin_net spare_25_flop_reg_clk Q] \
  rdata13_hold [driven_by [pin_net $rdata13 D] sg13g2_and2_*] \
  rdata0_read [driven_by [pin_net $rdata0 D] sg13g2_o21ai_*] \
  seen [pin_net spare_27_flop_reg_clk Q]]

# Mapping onto the spares
# Group 25 stands beside the register port's read data registers and holds
# the ID's new bit 0. Its flop copies read_target[1], whose own wiring climbs
# to Metal5, and its other read-target decode comes from an existing NOR of
# bits 0 and 2. Group 27, one grid step north, holds the CORE_RESET_SEEN flag
# with its set and clear, and STATUS bit 13, whose multiplexer in group 25
# lies under another net's Metal2 wire. Each row is a cell, then its pins,
# each with the signal it takes or, for an output, the new net it drives
# (name ending in a colon).
#   core_in_reset = !core_rst_n
#   seen_next     = core_in_reset | (seen & !(ctrl_write & wdata5 & wstrb0))
#   rdata13_next  = read_status ? (seen | core_in_reset) : rdata13_hold
#   rdata0_next   = rdata0_read | (!read_fire_n & !target1_copy & target_id_or_config)
set mapping {
  spare_27_inv_a         {A core_rst_n Y core_in_reset:}
  spare_27_and2          {A ctrl_write B wdata5 X clear_write:}
  spare_27_nand2         {A clear_write B wstrb0 Y clear_n:}
  spare_27_a21oi         {A1 seen A2 clear_n B1 core_in_reset Y seen_next_n:}
  spare_27_inv_b         {A seen_next_n Y seen_next:}
  spare_27_flop_reg_clk  {D seen_next}
  spare_27_or2           {A seen B core_in_reset X status_seen:}
  spare_27_mux2          {A0 rdata13_hold A1 status_seen S read_status X rdata13_next:}
  spare_25_flop_reg_clk  {D target1_next}
  spare_25_nor2          {A read_fire_n B target1_copy Y read_low_target:}
  spare_25_and2          {A read_low_target B target_id_or_config X id_bit0:}
  spare_25_or2           {A rdata0_read B id_bit0 X rdata0_next:}
}
lappend mapping $rdata13 {D rdata13_next} $rdata0 {D rdata0_next}

# New nets first, so that every input finds its signal
foreach {name pins} $mapping {
  foreach {pin signal} $pins {
    if {[string index $signal end] eq ":"} {
      set signal [string range $signal 0 end-1]
      dict set signals $signal [odb::dbNet_create $block eco2_$signal]
    }
  }
}

# The spares and the reset trees' nets are untouchable for the flow's repair
# steps, and only for the time of their new connections are they released.
set changed {}
foreach {name pins} $mapping {
  set inst [find_inst $name]
  set untouchable [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set new [dict get $signals [string trimright $signal :]]
    if {$old ne "NULL"} {
      lappend changed $old
    }
    lappend changed $new
    set held_net [$new isDoNotTouch]
    $new setDoNotTouch 0
    $iterm connect $new
    $new setDoNotTouch $held_net
  }
  $inst setDoNotTouch $untouchable
}
set changed [lsort -unique $changed]
foreach net $changed {
  if {[llength [held_layers $net]]} {
    error "eco2: [$net getName] has wiring on [held_layers $net], which the ECO may not change"
  }
}

# Wires of the changed nets go, and the route stage draws them again.
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

save_stage edit
set channel [open $build/edit/changed_nets.txt w]
foreach net $changed {
  puts $channel [$net getName]
}
close $channel

# Reports
set channel [open $build/edit/spares_used.rpt w]
foreach {name pins} $mapping {
  if {[string match spare_* $name]} {
    regexp {^spare_(\d+)_} $name -> group
    puts $channel [format "group %s  %-24s %-16s %s" $group $name [[[find_inst $name] getMaster] getName] $pins]
  }
}
close $channel
estimate_parasitics -placement
report_slack $build/edit/timing.rpt
puts "eco2: [llength $changed] nets changed, [expr {[llength $mapping] / 2 - 2}] spares used"
