# Abstract, netlists, pin list and chip constraints of the final layout
source flow/design.tcl

set views $::env(VIEWS_DIR)
set target "make views (flow/views.tcl)"
open_stage final {slow}
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]

# Netlists
# The netlist with supply pins keeps the decap and fill cells, so that it
# matches the GDS.
write_verilog -remove_cells [concat $decap_cells $fill_cells] $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_power.v

# Times as the constraints give them, without trailing zeros
proc ns {value} {
  regsub {0+$} [format %.4f $value] {} text
  regsub {\.$} $text {.0} text
  return $text
}

# Pin geometry
proc microns {value} {
  global units
  format %.3f [expr {double($value) / $units}]
}

proc pin_shape {bterm} {
  global die
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "[$bterm getName] has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    error "[$bterm getName] lies on no edge"
  }
  list $edge [[$box getTechLayer] getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Antenna areas of each signal pin
# Inputs carry the gate area of every cell input that the pin's net reaches,
# and the diffusion of any antenna diode there. Outputs carry the diffusion of
# the driver. The areas come from the antenna models in the cells' LEF. A
# pin that lists its area on several layers counts the largest, because the
# entries describe the same gates seen from each layer.
set antenna [dict create]
foreach file $lef_files {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    regexp {^MACRO (\S+)} $line -> master
    regexp {^\s+PIN (\S+)} $line -> pin
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA (\S+)} $line -> kind area]} {
      if {[dict exists $antenna $master/$pin $kind]} {
        set area [expr {max($area, [dict get $antenna $master/$pin $kind])}]
      }
      dict set antenna $master/$pin $kind $area
    }
  }
  close $channel
}

proc antenna_areas {bterm} {
  global antenna
  set gate 0.0
  set diffusion 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $antenna $key GATE]} {
        set gate [expr {$gate + [dict get $antenna $key GATE]}]
      }
      if {[dict exists $antenna $key DIFF]} {
        set diffusion [expr {$diffusion + [dict get $antenna $key DIFF]}]
      }
    }
  }
  list $gate $diffusion
}

# Abstract
# The abstract blocks Metal1 to TopMetal1 over the outline, except for a
# window around every pin on the pin's own layer, and carries antenna data on
# every pin. Each window reaches one least spacing of its layer beyond the
# pin. Nothing else of the macro lies closer to a pin than that, so the chip's
# router sees the pin free on its own layer and every shape that it may not
# touch as blocked. The gate and diffusion areas must equal the ones above,
# since the chip's antenna check rests on them.
set raw $views/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set channel [open $raw]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

proc lef_number {value} {
  regsub {\.?0+$} [format %.3f $value] {} text
  return $text
}

# The outline less the windows, as bands of equal height merged upwards
proc outline_less {width height windows} {
  set edges [list 0.0 $height]
  foreach window $windows {
    lassign $window lx ly ux uy
    lappend edges $ly $uy
  }
  set edges [lsort -real -unique $edges]
  set rects {}
  set open [dict create]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set cuts {}
    foreach window $windows {
      lassign $window lx ly ux uy
      if {$ly <= $low && $uy >= $high} {
        lappend cuts [list $lx $ux]
      }
    }
    set spans {}
    set x 0.0
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut lx ux
      if {$lx > $x} {
        lappend spans [list $x $lx]
      }
      set x [expr {max($x, $ux)}]
    }
    if {$x < $width} {
      lappend spans [list $x $width]
    }
    set next [dict create]
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $low
      }
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $height]
  }
  return $rects
}

set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set tech [ord::get_db_tech]
set windows [dict create]
set obstructed {}
set section ""
foreach line $lines {
  if {[regexp {^  (PIN|OBS)} $line -> section]} {
    continue
  }
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer] && $section eq "OBS"} {
    lappend obstructed $layer
  } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> lx ly ux uy] && $section eq "PIN"} {
    set spacing [expr {double([[$tech findLayer $layer] getSpacing]) / $units}]
    dict lappend windows $layer [list [expr {max(0.0, $lx - $spacing)}] [expr {max(0.0, $ly - $spacing)}] \
      [expr {min($width, $ux + $spacing)}] [expr {min($height, $uy + $spacing)}]]
  }
}
if {$obstructed ne {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
  error "the abstract writer obstructed {$obstructed}"
}
set obstructions [list "  OBS"]
foreach layer $obstructed {
  lappend obstructions "    LAYER $layer ;"
  set cut {}
  if {[dict exists $windows $layer]} {
    set cut [dict get $windows $layer]
  }
  foreach rect [outline_less $width $height $cut] {
    lappend obstructions "     RECT  [join [lmap value $rect {lef_number $value}]] ;"
  }
}
lappend obstructions "  END"

set lef [list "# Generated by $target"]
set written [dict create]
set skipping 0
foreach line $lines {
  if {[string match #* $line]} {
    continue
  } elseif {$line eq "  OBS"} {
    lappend lef {*}$obstructions
    set skipping 1
    continue
  } elseif {$skipping} {
    if {$line eq "  END"} {
      set skipping 0
    }
    continue
  } elseif {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA (\S+)} $line -> kind area]} {
    dict set written $pin $kind $area
  }
  lappend lef $line
}
set antenna_pins 0
set antenna_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [antenna_areas $bterm] gate diffusion
  foreach {kind area} [list GATE $gate DIFF $diffusion] {
    set stated 0.0
    if {[dict exists $written $name $kind]} {
      set stated [dict get $written $name $kind]
    }
    if {abs($stated - $area) > 0.001} {
      lappend antenna_faults "$name $kind $stated against $area"
    }
  }
  incr antenna_pins
}
if {[llength $antenna_faults]} {
  error "abstract antenna areas differ from the cells': [lrange $antenna_faults 0 4]"
}
set channel [open $views/$design.lef w]
puts $channel [join $lef \n]
close $channel
file delete $raw
puts "abstract: antenna areas of $antenna_pins signal pins equal the cells' gate and diffusion areas"
puts "abstract: [dict size $windows] layers with pin windows, [expr {[llength $obstructions] - 2 - [llength $obstructed]}] obstruction rectangles"

# Budgets as the constraints give them
# The written constraints list each port's delays with their clock.
set written $views/written.sdc
write_sdc $written
set channel [open $written]
set budgets [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(.+)\}\]$} $line -> direction delay clock side ports]} {
    foreach port $ports {
      dict set budgets $port clock $clock
      dict set budgets $port $side [ns $delay]
    }
  } elseif {[regexp {^create_generated_clock -name (\S+) -source .* -divide_by (\d+) } $line -> clock divisor]} {
    dict set divisors $clock $divisor
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) clk$} $line -> side value]} {
    dict set uncertainty $side [ns $value]
  } elseif {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side value]} {
    dict set derates $side [ns $value]
  } elseif {[regexp {^set_clock_uncertainty -rise_from \[get_clocks \{clk\}\] -rise_to \[get_clocks \{reg_clk\}\]\s+-setup (\S+)$} $line -> value]} {
    set cross_uncertainty $value
  }
}
close $channel
file delete $written

# The macro allows the two clock pins to be this far apart, as the extra
# uncertainty on paths between the clocks.
set alignment [ns [expr {$cross_uncertainty - [dict get $uncertainty setup]}]]
set clk_period [ns [get_property [get_clocks clk] period]]
set reg_clk_period [ns [get_property [get_clocks reg_clk] period]]
set reg_clk_divisor [dict get $divisors reg_clk]

# Pin list
set rows {}
set widths [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} bus
  dict incr widths $bus
}
foreach entry [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]] {
  lassign $entry name bterm
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  regsub {\[\d+\]$} $name {} bus
  lassign [pin_shape $bterm] edge layer x y
  set direction [string tolower [$bterm getIoType]]
  if {$name eq "clk"} {
    set clock ""
    set budget "period $clk_period"
  } elseif {$name eq "reg_clk"} {
    set clock ""
    set budget "clk / $reg_clk_divisor, within $alignment of clk"
  } elseif {[dict exists $budgets $name]} {
    set clock [dict get $budgets $name clock]
    set budget "[dict get $budgets $name max] max, [dict get $budgets $name min] min"
  } else {
    error "$name has no budget"
  }
  lappend rows [list $name $direction [dict get $widths $bus] $edge $layer $x $y $clock $budget]
}
set header {Pin Direction Width Edge Layer X Y Clock Budget}
set table [list $header {*}$rows]
set columns [lmap index [lsearch -all $header *] {
  tcl::mathfunc::max {*}[lmap row $table {string length [lindex $row $index]}]
}]
set rule [join [lmap width $columns {string repeat = $width}] "  "]
set channel [open $views/${design}_pins.rst w]
puts $channel ".. Generated by $target"
puts $channel ""
puts $channel "$design pins"
puts $channel [string repeat = [string length "$design pins"]]
puts $channel ""
puts $channel "Positions are pin centres in microns from the lower left corner of the macro in R0. Budgets are"
puts $channel "the external delays in ns, counted from the mean clock arrival at the registers of the clock named."
puts $channel ""
foreach row $table index [lsearch -all $table *] {
  if {$index < 2} {
    puts $channel $rule
  }
  puts $channel [string trimright [join [lmap value $row width $columns {format %-*s $width $value}] "  "]]
}
puts $channel $rule
close $channel

# Chip constraints
# Each budget counts from the mean register arrival of its clock inside the
# copy, which follows the copy's clock pin by the insertion of each corner.
set insertion [dict create]
foreach corner {slow fast} {
  source $views/insertion_$corner.tcl
}
set groups [dict create]
dict for {name budget} $budgets {
  regsub {\[\d+\]$} $name {} bus
  set direction [string tolower [[$block findBTerm $name] getIoType]]
  set key [list $direction [dict get $budget clock] [dict get $budget max] [dict get $budget min]]
  if {[dict get $widths $bus] > 1} {
    set bus "$bus*"
  }
  if {![dict exists $groups $key] || $bus ni [dict get $groups $key]} {
    dict lappend groups $key $bus
  }
}
set channel [open $views/${design}_chip.sdc w]
puts $channel "# Generated by $target"
puts $channel "# $design constraints for the chip, at the pins of each copy"
puts $channel ""
puts $channel "# The chip names its copies, the pin that carries clk to them, the output of
# the divider that makes reg_clk and the corner of the session before it
# reads this file, for example:
#   set oshun_copies {u_return0 u_return1}
#   set oshun_clock_source \[get_ports clk\]
#   set oshun_divider \[get_pins u_divider/Q\]
#   set oshun_corner slow"
puts $channel ""
puts $channel "# Mean clock arrival at the registers of a copy after its clock pin, in ns"
puts $channel "set oshun_insertion {$insertion}"
puts $channel "set oshun_clk_insertion \[dict get \$oshun_insertion \$oshun_corner clk\]"
puts $channel "set oshun_reg_clk_insertion \[dict get \$oshun_insertion \$oshun_corner reg_clk\]"
puts $channel ""
puts $channel "# Clocks"
puts $channel "create_clock -name clk -period $clk_period \$oshun_clock_source"
puts $channel "create_generated_clock -name reg_clk -source \$oshun_clock_source -divide_by $reg_clk_divisor \$oshun_divider"
puts $channel "set_propagated_clock \[get_clocks {clk reg_clk}\]"
puts $channel ""
puts $channel "# Margins
# The model's setup and hold times hold the on-chip variation but no clock
# uncertainty, and its clock-to-output times hold neither."
foreach side {setup hold} {
  puts $channel "set_clock_uncertainty -$side [dict get $uncertainty $side] \[get_clocks {clk reg_clk}\]"
}
foreach side {early late} {
  puts $channel "set_timing_derate -cell_delay -$side [dict get $derates $side] \[get_cells \$oshun_copies\]"
}
puts $channel ""
puts $channel "# Clock pin alignment
# Each rising edge of reg_clk at a copy must lie within $alignment ns of the clk
# edge that it coincides with. No constraint bounds the offset between two
# clocks, so the chip reports it with this procedure once its tree is built."
puts $channel "proc oshun_clock_alignment {} {
  worst_slack -max
  foreach copy \$::oshun_copies {
    foreach side {max min} {
      set offset \[expr {\[get_property \[get_pins \$copy/reg_clk\] arrival_\${side}_rise\] - \[get_property \[get_pins \$copy/clk\] arrival_\${side}_rise\]}\]
      set verdict \[expr {abs(\$offset) <= $alignment ? \"met\" : \"missed\"}\]
      puts \[format \"%s: reg_clk %+.3f ns from clk at %s (%s)\" \$verdict \$offset \$copy \$side\]
    }
  }
}"
puts $channel ""
puts $channel "# Port budgets
# The chip must deliver each input of a copy within its budget after the
# mean register arrival, and can count on each output only that late. Inputs
# of the copy are timed as outputs of the chip's logic, and the other way round.
# The copy's own timing already paid the clock uncertainty on these paths, so
# each delay gives it back to the chip."
puts $channel "proc oshun_pins {copy patterns} {
  get_pins \[lmap pattern \$patterns {string cat \$copy/ \$pattern}\]
}"
puts $channel "foreach copy \$oshun_copies {"
foreach key [lsort [dict keys $groups]] {
  lassign $key direction clock maximum minimum
  set period [expr {$clock eq "clk" ? $clk_period : $reg_clk_period}]
  set insertion_name "\$oshun_${clock}_insertion"
  puts $channel "  set pins \[oshun_pins \$copy {[dict get $groups $key]}\]"
  set reference "-clock $clock -reference_pin \[get_pins \$copy/$clock\]"
  set setup [dict get $uncertainty setup]
  set hold [dict get $uncertainty hold]
  if {$direction eq "input"} {
    puts $channel "  set_output_delay $reference -max \[expr {$period - $insertion_name - $maximum - $setup}\] \$pins"
    puts $channel "  set_output_delay $reference -min \[expr {$hold - $insertion_name - $minimum}\] \$pins"
  } else {
    puts $channel "  set_input_delay $reference -max \[expr {$insertion_name + $period - $maximum - $setup}\] \$pins"
    puts $channel "  set_input_delay $reference -min \[expr {$insertion_name - $minimum + $hold}\] \$pins"
  }
}
puts $channel "}"
close $channel
