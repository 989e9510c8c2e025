# Antenna figures of chosen pins, from the final layout and from the level's abstract
set build $::env(BUILD_DIR)
set view $::env(ANTENNA_VIEW)
set report_file $::env(ANTENNA_REPORT)
set patterns $::env(ANTENNA_PINS)
set design oshun_cpd

# Antenna figures of the abstract
# Every line of a pin must be one of the forms below. A form we do not know
# could carry a figure that the report would silently drop, so it stops the run.
set pin_forms {
  {^    DIRECTION (INPUT|OUTPUT|INOUT) ;$}
  {^    USE (SIGNAL|CLOCK|POWER|GROUND) ;$}
  {^    SHAPE ABUTMENT ;$}
  {^    ANTENNAMODEL OXIDE1 ;$}
  {^    ANTENNA(PARTIALMETALAREA|PARTIALMETALSIDEAREA|PARTIALCUTAREA|DIFFAREA|GATEAREA|MAXAREACAR|MAXSIDEAREACAR|MAXCUTCAR) ([0-9.]+) LAYER (\S+) ;$}
  {^    PORT$}
  {^      LAYER (\S+) ;$}
  {^        RECT +[0-9. ]+ ;$}
  {^    END$}
}
set other_forms {
  {^$}
  {^#}
  {^VERSION \S+ ;$}
  {^BUSBITCHARS "\[\]" ;$}
  {^DIVIDERCHAR "/" ;$}
  {^UNITS$}
  {^    DATABASE MICRONS \d+ ;$}
  {^END UNITS$}
  {^MACRO \S+$}
  {^  FOREIGN \S+ [0-9.]+ [0-9.]+ ;$}
  {^  CLASS BLOCK ;$}
  {^  SIZE [0-9.]+ BY [0-9.]+ ;$}
  {^  OBS$}
  {^    LAYER \S+ ;$}
  {^     RECT +[0-9. ]+ ;$}
  {^  END$}
  {^END \S+$}
}

proc known_form {forms line} {
  foreach form $forms {
    if {[regexp $form $line]} {
      return 1
    }
  }
  return 0
}

set channel [open $view]
set lines [split [read $channel] \n]
close $channel
set figures [dict create]
set pin ""
set number 0
foreach line $lines {
  incr number
  if {$pin eq "" && [regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
    dict set figures $pin {}
    continue
  }
  if {$pin ne ""} {
    if {$line eq "  END $pin"} {
      set pin ""
      continue
    }
    if {![known_form $pin_forms $line]} {
      error "$view line $number: unparsed line in pin $pin: $line"
    }
    if {[regexp {^    (ANTENNA\S+) (\S+) LAYER (\S+) ;$} $line -> key value layer]} {
      dict set figures $pin $key $layer $value
    }
    continue
  }
  if {![known_form $other_forms $line]} {
    error "$view line $number: unparsed line: $line"
  }
}
if {$pin ne ""} {
  error "$view: pin $pin has no END"
}

# Layout
set odb $build/final/$design.odb
if {![file exists $odb]} {
  error "no final layout $odb"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Signal pins by name, or by glob pattern where no pin has the name itself
# (bus bits are names, not character classes)
set pins {}
foreach pattern $patterns {
  set bterm [$block findBTerm $pattern]
  if {$bterm ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend pins $pattern
    continue
  }
  set matched 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      lappend pins [$bterm getName]
      incr matched
    }
  }
  if {!$matched} {
    error "no pin $pattern in $odb"
  }
}
foreach name $pins {
  if {![dict exists $figures $name]} {
    error "no pin $name in $view"
  }
}

proc microns {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

# Area of a union of rectangles, in um2, by vertical slabs
proc union_area {rects} {
  global dbu
  set edges {}
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect lx ly ux uy
      if {$lx <= $left && $ux >= $right} {
        lappend spans [list $ly $uy]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$top eq "" || $low > $top} {
        incr covered [expr {$high - $low}]
        set top $high
      } elseif {$high > $top} {
        incr covered [expr {$high - $top}]
        set top $high
      }
    }
    incr area [expr {($right - $left) * $covered}]
  }
  expr {double($area) / $dbu / $dbu}
}

proc clip {rects box} {
  lassign $box bx by bu bv
  set clipped {}
  foreach rect $rects {
    lassign $rect lx ly ux uy
    set lx [expr {max($lx, $bx)}]
    set ly [expr {max($ly, $by)}]
    set ux [expr {min($ux, $bu)}]
    set uy [expr {min($uy, $bv)}]
    if {$lx < $ux && $ly < $uy} {
      lappend clipped [list $lx $ly $ux $uy]
    }
  }
  return $clipped
}

# Largest of the areas that a cell pin lists by layer
proc largest {pairs} {
  set area 0.0
  foreach pair $pairs {
    set area [expr {max($area, [lindex $pair 0])}]
  }
  return $area
}

# Union-find over the shapes of one net
proc find {index} {
  upvar parent parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# Groups of connected shapes when only the layers up to number top exist
proc components {top} {
  upvar shapes shapes pairs pairs
  array set parent {}
  set count [llength $shapes]
  for {set index 0} {$index < $count} {incr index} {
    set parent($index) $index
  }
  foreach pair $pairs {
    lassign $pair first second
    if {[lindex $shapes $first 0] <= $top && [lindex $shapes $second 0] <= $top} {
      set parent([find $first]) [find $second]
    }
  }
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    lappend groups [find $index]
  }
  return $groups
}

set tech [ord::get_db_tech]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}

# Wire rectangles of one layer, without the pin and the cell pins
proc wire_rects {shapes layer_name {groups {}} {group ""}} {
  set rects {}
  foreach shape $shapes index [lsearch -all $shapes *] {
    if {[lindex $shape 1] ne $layer_name || [lindex $shape 3] ni {segment pad}} {
      continue
    }
    if {$group ne "" && [lindex $groups $index] != $group} {
      continue
    }
    lappend rects [lindex $shape 2]
  }
  return $rects
}

set output {}
proc say {text} {
  upvar #0 output output
  lappend output $text
}

foreach name $pins {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    say "pin $name has no net"
    say ""
    continue
  }
  set pin_boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign [lindex $pin_boxes 0] pin_layer px py pu pv
  say "pin $name ([string tolower [$bterm getIoType]]) on $pin_layer at ([microns [expr {($px + $pu) / 2}]], [microns [expr {($py + $pv) / 2}]]), net [$net getName]"

  # Shapes of the net: {layer_number layer_name rect role}, where role is the
  # pin, a cell pin index, a segment or a pad
  set shapes {}
  foreach box $pin_boxes {
    lassign $box layer lx ly ux uy
    lappend shapes [list [[$tech findLayer $layer] getNumber] $layer [list $lx $ly $ux $uy] pin]
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set master [$mterm getMaster]
    set gate 0.0
    if {[$mterm hasDefaultAntennaModel]} {
      set gate [largest [[$mterm getDefaultAntennaModel] getGateArea]]
    }
    set diffusion [largest [$mterm getDiffArea]]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      set role diode
    } elseif {$gate > 0} {
      set role gate
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set role driver
    } else {
      set role other
    }
    set box [$iterm getBBox]
    lappend terminals [list [[$iterm getInst] getName]/[$mterm getName] [$master getName] $role $gate $diffusion \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getNumber] [$layer getName] \
        [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] [expr {[llength $terminals] - 1}]]
    }
  }

  set lengths [dict create]
  set vias [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          lappend shapes [list [$layer getNumber] [$layer getName] \
            [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] pad]
          if {[$layer getType] eq "CUT"} {
            dict lappend vias [$layer getName] "([microns $x], [microns $y])"
          }
        }
      } else {
        set layer [$shape getTechLayer]
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lappend shapes [list [$layer getNumber] [$layer getName] $rect segment]
        # Segments reach half a width past each end, so the centreline is
        # the long side less the short one.
        set long [expr {max([$shape getDX], [$shape getDY])}]
        set short [expr {min([$shape getDX], [$shape getDY])}]
        dict incr lengths [$layer getName] [expr {$long - $short}]
      }
    }
  }

  # Touching shapes on one layer, or on a cut and a metal next to it
  set order [lsort -integer -index 0 [lmap shape $shapes index [lsearch -all $shapes *] {
    list [lindex $shape 2 0] $index
  }]]
  set pairs {}
  foreach entry $order position [lsearch -all $order *] {
    set first [lindex $entry 1]
    lassign [lindex $shapes $first] first_number - first_rect
    lassign $first_rect lx ly ux uy
    foreach other [lrange $order [expr {$position + 1}] end] {
      if {[lindex $other 0] > $ux} {
        break
      }
      set second [lindex $other 1]
      lassign [lindex $shapes $second] second_number - second_rect
      lassign $second_rect ox oy ou ov
      if {abs($first_number - $second_number) <= 1 && $oy <= $uy && $ov >= $ly} {
        lappend pairs [list $first $second]
      }
    }
  }

  # Loads, diodes and drivers
  say [format "  %-44s %-18s %-6s %9s %9s %9s" "cell pin" master kind "area um2" "x um" "y um"]
  foreach terminal $terminals {
    lassign $terminal cell_pin master role gate diffusion x y
    set area [expr {$role eq "gate" ? $gate : $diffusion}]
    say [format "  %-44s %-18s %-6s %9.4f %9s %9s" $cell_pin $master $role $area [microns $x] [microns $y]]
  }

  # Wire by layer, all of it and the part joined to the pin
  set view_figures [dict get $figures $name]
  set top_layer ""
  set used {}
  foreach layer $routing_layers {
    if {[llength [wire_rects $shapes [$layer getName]]]} {
      lappend used $layer
      set top_layer [$layer getName]
    }
  }
  say [format "  %-9s %10s %10s %14s %14s" layer "length um" "area um2" "pin side um2" "abstract um2"]
  foreach layer $used {
    set layer_name [$layer getName]
    set groups [components [$layer getNumber]]
    set joined [wire_rects $shapes $layer_name $groups [lindex $groups [lsearch -exact -index 3 $shapes pin]]]
    # The abstract counts the metal joined to the pin less the pin itself.
    set partial [union_area $joined]
    foreach box $pin_boxes {
      if {[lindex $box 0] eq $layer_name} {
        set partial [expr {$partial - [union_area [clip $joined [lrange $box 1 end]]]}]
      }
    }
    set stated -
    if {[dict exists $view_figures ANTENNAPARTIALMETALAREA $layer_name]} {
      set stated [dict get $view_figures ANTENNAPARTIALMETALAREA $layer_name]
    }
    set length 0
    if {[dict exists $lengths $layer_name]} {
      set length [dict get $lengths $layer_name]
    }
    say [format "  %-9s %10s %10.4f %14.4f %14s" $layer_name [microns $length] [union_area [wire_rects $shapes $layer_name]] $partial $stated]
  }
  dict for {cut places} $vias {
    set shown [lrange [lsort -unique $places] 0 5]
    set more [expr {[llength [lsort -unique $places]] > 6 ? " ..." : ""}]
    say "  [format %-9s $cut] [llength [lsort -unique $places]] at [join $shown]$more"
  }

  # Partial and cumulative ratios of each gate, layer by layer as the
  # antenna check builds them, without the relief of any diode
  set largest_ratio 0.0
  array unset groups_by_layer
  foreach terminal $terminals index [lsearch -all $terminals *] {
    lassign $terminal cell_pin master role gate
    if {$role ne "gate"} {
      continue
    }
    say "  ratios of $cell_pin"
    say [format "    %-9s %10s %10s %10s %9s %11s" layer "area um2" "gates um2" "diff um2" ratio cumulative]
    set cumulative 0.0
    set first_shape [lsearch -exact -index 3 $shapes $index]
    if {$first_shape < 0} {
      error "$cell_pin has no shape"
    }
    foreach layer $routing_layers {
      set layer_name [$layer getName]
      set number [$layer getNumber]
      if {![info exists groups_by_layer($number)]} {
        set groups_by_layer($number) [components $number]
      }
      set groups $groups_by_layer($number)
      set gate_group [lindex $groups $first_shape]
      set gates 0.0
      set diffusion 0.0
      set members {}
      foreach shape $shapes group $groups {
        set member [lindex $shape 3]
        if {$group == $gate_group && [string is integer $member] && $member ni $members} {
          lappend members $member
          set gates [expr {$gates + [lindex $terminals $member 3]}]
          set diffusion [expr {$diffusion + [lindex $terminals $member 4]}]
        }
      }
      # The cell pins' own metal counts, and so does the wire, but not where it
      # overlaps the pin, as in the abstract.
      set rects [wire_rects $shapes $layer_name $groups $gate_group]
      foreach shape $shapes group $groups {
        if {$group == $gate_group && [lindex $shape 1] eq $layer_name && [string is integer [lindex $shape 3]]} {
          lappend rects [lindex $shape 2]
        }
      }
      set area [union_area $rects]
      foreach box $pin_boxes {
        if {[lindex $box 0] eq $layer_name} {
          set area [expr {$area - [union_area [clip $rects [lrange $box 1 end]]]}]
        }
      }
      set ratio [expr {$area / $gates}]
      set cumulative [expr {$cumulative + $ratio}]
      if {[llength $rects]} {
        say [format "    %-9s %10.4f %10.4f %10.4f %9.2f %11.2f" $layer_name $area $gates $diffusion $ratio $cumulative]
      }
      if {$layer_name eq $top_layer} {
        break
      }
    }
    set largest_ratio [expr {max($largest_ratio, $cumulative)}]
  }

  # Figures of the abstract against the layout
  set gate_total 0.0
  set diffusion_total 0.0
  foreach terminal $terminals {
    set gate_total [expr {$gate_total + [lindex $terminal 3]}]
    set diffusion_total [expr {$diffusion_total + [lindex $terminal 4]}]
  }
  foreach {key found} [list ANTENNAGATEAREA $gate_total ANTENNADIFFAREA $diffusion_total ANTENNAMAXAREACAR $largest_ratio] {
    set stated "none"
    if {[dict exists $view_figures $key]} {
      set stated [join [lreverse [dict get $view_figures $key]] " on "]
    }
    say [format "  %-21s abstract %-26s layout %.4f%s" $key $stated $found [expr {$key eq "ANTENNAMAXAREACAR" && $top_layer ne "" ? " on $top_layer" : ""}]]
  }
  foreach key {ANTENNAMAXSIDEAREACAR ANTENNAMAXCUTCAR} {
    if {[dict exists $view_figures $key]} {
      say [format "  %-21s abstract %s" $key [join [lreverse [dict get $view_figures $key]] " on "]]
    }
  }
  say ""
}

set channel [open $report_file w]
puts $channel "# $build/final/$design.odb against $view"
puts $channel [join $output \n]
close $channel
puts [join $output \n]
