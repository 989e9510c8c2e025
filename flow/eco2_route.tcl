# ECO 2 route: the changed nets alone, in a scratch copy of the edited
# layout
#
# Every other net is held as special wiring, with its routed shapes copied
# into special boxes, so the router sees it as fixed metal and neither rips it
# up nor moves it. The router is also limited to the layers that the ECO may
# change. The changed nets' wiring is then spliced into the edited layout by
# flow/eco2_splice.py. The scratch copy is read from the edit stage's DEF,
# and the stage's database is left as it is.
source flow/eco2_settings.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $build/edit/$design.def
set block [ord::get_db_block]

set channel [open $build/edit/changed_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel

# Pins of the changed nets, near which clock wires keep their own outline so
# that the pins stay reachable
set pin_boxes {}
set reach [ord::microns_to_dbu $eco2_pin_reach]
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}

proc near_pin {x1 y1 x2 y2} {
  global pin_boxes
  foreach box $pin_boxes {
    lassign $box lx ly ux uy
    if {$x1 < $ux && $x2 > $lx && $y1 < $uy && $y2 > $ly} {
      return 1
    }
  }
  return 0
}

# Held nets
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  set clearance 0
  if {[$net getSigType] eq "CLOCK"} {
    set clearance [ord::microns_to_dbu $eco2_clock_clearance]
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        # A special wire needs an even width, so an odd patch grows by one
        # unit, which only widens the obstacle. Clock wires grow by a
        # clearance, which keeps new wires from coupling to the trees, but
        # not beside the pins that the new wires must reach.
        set grow $clearance
        if {$grow && [near_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set grow 0
        }
        set x1 [expr {[$shape xMin] - $grow}]
        set y1 [expr {[$shape yMin] - $grow}]
        set x2 [expr {[$shape xMax] + $grow}]
        set y2 [expr {[$shape yMax] + $grow}]
        if {($x2 - $x1) % 2} {
          incr x2
        }
        if {($y2 - $y1) % 2} {
          incr y2
        }
        odb::dbSBox_create $special [$shape getTechLayer] $x1 $y1 $x2 $y2 NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco2 route: $held nets held as special wiring, [llength $changed] to route"

# Route
lassign [split $eco2_layers -] bottom top
set_routing_layers -signal $eco2_layers
global_route -verbose
detailed_route -output_drc $build/route/scratch_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

# The router's last check also lists the held nets against the cells' pins,
# which it reads under the rules of special wiring, so only violations that
# touch a changed net count. The final stage checks the spliced layout whole.
set channel [open $build/route/scratch_drc.rpt]
set violations 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)} $source -> name] && $name in $changed} {
        incr violations
        puts "eco2 route: $line"
        break
      }
    }
  }
}
close $channel
puts "eco2 route: $violations violations on the changed nets"
if {$violations} {
  error "eco2 route: the changed nets are not routed clean"
}

file mkdir $build/route
write_def $build/route/scratch.def
