# Two copies of oshun_cpd on the chip, from their committed abstract and timing view
set corner $::env(CHECK_CORNER)
set views views
if {[info exists ::env(CHECK_VIEWS)]} {
  set views $::env(CHECK_VIEWS)
}
set macro_lef $views/oshun_cpd.lef
set macro_lib $views/oshun_cpd_$corner.lib
if {[info exists ::env(CHECK_LEF)]} {
  set macro_lef $::env(CHECK_LEF)
}
if {[info exists ::env(CHECK_LIB)]} {
  set macro_lib $::env(CHECK_LIB)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set cell_libs [dict create \
  slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set copies {u_return0 u_return1}

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

# Views and the kit's cells
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
read_lef $macro_lef
read_liberty [dict get $cell_libs $corner]
read_liberty $macro_lib
read_verilog scripts/integration_chip.v
link_design oshun_chip

# Abstract
# Samples enter on the west edge and the residual leaves on the east edge.
# All other signals are on the south edge, and the north edge has no pins.
set master [[ord::get_db] findMaster oshun_cpd]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "abstract: supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  incr signal_pins
  if {[string match s_axis_* $name]} {
    set side west
  } elseif {[string match m_axis_* $name]} {
    set side east
  } else {
    set side south
  }
  if {[llength $boxes] != 1} {
    fail "abstract: $name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set edges {}
  if {[$box xMin] == 0} {
    lappend edges west
  }
  if {[$box xMax] == $width} {
    lappend edges east
  }
  if {[$box yMin] == 0} {
    lappend edges south
  }
  if {[$box yMax] == $height} {
    lappend edges north
  }
  if {$edges ne [list $side]} {
    fail "abstract: $name lies on edges {$edges}, not on the $side edge"
  }
  if {[[$box getTechLayer] getName] ni $signal_layers} {
    fail "abstract: $name is on [[$box getTechLayer] getName]"
  }
}

# Gate area behind each input, which is zero or left out where the pin
# reaches no gate
set gate_area [dict create]
set channel [open $macro_lef]
foreach line [split [read $channel] \n] {
  regexp {^\s+PIN (\S+)} $line -> pin
  if {[regexp {^\s+ANTENNAGATEAREA (\S+)} $line -> area]} {
    dict set gate_area $pin $area
  }
}
close $channel

# Obstructions
# Metal1 to TopMetal1 must be blocked over the outline except for a window
# around each pin on the pin's own layer, one least spacing of that layer
# wide, and TopMetal2 must stay open. No obstruction may come within that
# spacing of a pin, so that the chip's router reaches every signal pin on its
# own layer and every supply pin from TopMetal2.
proc union_area {rects} {
  set edges {}
  foreach rect $rects {
    lappend edges [lindex $rect 1] [lindex $rect 3]
  }
  set area 0.0
  set edges [lsort -integer -unique $edges]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect lx ly ux uy
      if {$ly <= $low && $uy >= $high} {
        lappend spans [list $lx $ux]
      }
    }
    set x ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span lx ux
      if {$x eq "" || $lx > $x} {
        set start $lx
      } else {
        set start $x
      }
      if {$x eq "" || $ux > $x} {
        set area [expr {$area + double($ux - $start) * ($high - $low)}]
        set x $ux
      }
    }
  }
  return $area
}

set tech [ord::get_db_tech]
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict exists $obstructions TopMetal2]} {
  fail "abstract: obstruction on TopMetal2"
}
set windows [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set spacing [[$tech findLayer $layer] getSpacing]
      set window [list [expr {max(0, [$box xMin] - $spacing)}] [expr {max(0, [$box yMin] - $spacing)}] \
        [expr {min($width, [$box xMax] + $spacing)}] [expr {min($height, [$box yMax] + $spacing)}]]
      dict lappend windows $layer $window
      if {![dict exists $obstructions $layer]} {
        continue
      }
      foreach rect [dict get $obstructions $layer] {
        lassign $rect lx ly ux uy
        if {$lx < [lindex $window 2] && $ux > [lindex $window 0] && $ly < [lindex $window 3] && $uy > [lindex $window 1]} {
          fail "abstract: [$mterm getName] is obstructed on $layer within [expr {double($spacing) / $units}] um"
          break
        }
      }
    }
  }
}
set outline_area [expr {double($width) * $height}]
foreach layer [concat $signal_layers TopMetal1] {
  set open 0.0
  if {[dict exists $windows $layer]} {
    set open [union_area [dict get $windows $layer]]
  }
  set blocked 0.0
  if {[dict exists $obstructions $layer]} {
    set blocked [union_area [dict get $obstructions $layer]]
  }
  if {$blocked + $open < $outline_area - 1.0} {
    fail [format "abstract: %.1f um2 of %s is open over the macro outside the pin windows" \
      [expr {($outline_area - $blocked - $open) / $units / $units}] $layer]
  }
}

if {!$failures} {
  puts "PASS abstract: $signal_pins signal pins on their edges, supplies on TopMetal1, Metal1 to TopMetal1 blocked but for the pin windows, TopMetal2 open"
}

# Chip floorplan
# The copies stand side by side in R0, each with its decimator to the west,
# the residual leaving east and the demodulators' SRAMs along the north edge.
# The clock root and the divider sit midway between the copies' clock pins.
# Each copy's origin lies on a multiple of 3.36 um, as the integration notes
# ask, which puts every pin on the chip's tracks. The gaps between the copies
# and to the die edge are the chip's, and the die follows from the abstract.
proc microns {value} {
  global units
  expr {double($value) / $units}
}
proc on_grid {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
set origin_step 3.36
set spacing 400.0
set margin [on_grid 200.0 $origin_step]
set copy_width [microns $width]
set copy_height [microns $height]
set sram_master [[ord::get_db] findMaster $sram]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set clock_box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
set clock_offset [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set second_x [on_grid [expr {$margin + $copy_width + $spacing}] $origin_step]
set die_width [expr {$second_x + $copy_width + $margin}]
set die_height [expr {2 * $margin + $copy_height + $sram_height}]
set core_origin 10.0
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_origin $core_origin [expr {$die_width - 10}] [expr {$die_height - 10}]] -site CoreSite
source $platform/make_tracks.tcl
puts [format "INFO chip: two copies of %.2f x %.2f um from %s on a die of %.2f x %.2f um" \
  $copy_width $copy_height $macro_lef $die_width $die_height]

foreach copy $copies x [list $margin $second_x] {
  place_inst -name $copy -location [list $x $margin] -status FIRM
  foreach slot {0 1} {
    place_inst -name ${copy}_demodulator$slot -cell $sram -orientation MX -status FIRM \
      -location [list [expr {$x + $slot * ($copy_width - $sram_width)}] [expr {$margin + $copy_height}]]
  }
  set clock_x($copy) [expr {$x + $clock_offset}]
}

# Chip cells stand on the rows and sites, eight rows below the copies, and
# each copy's clock buffers below its clk pin.
set row_height 3.78
set site_width 0.48
proc on_row {value} {
  global core_origin row_height
  expr {$core_origin + floor(($value - $core_origin) / $row_height) * $row_height}
}
proc on_site {value} {
  global core_origin site_width
  expr {$core_origin + round(($value - $core_origin) / $site_width) * $site_width}
}
set row [on_row [expr {$margin - 30.24}]]
set middle [on_site [expr {($clock_x(u_return0) + $clock_x(u_return1)) / 2}]]
foreach {name column level} {
  u_clock_root      -20.16 0
  u_clock_match       0.0  0
  u_clock_trunk      20.16 0
  u_divider_tie     -20.16 1
  u_divider           0.0  1
  u_reg_clock_trunk  20.16 1
  u_divider_toggle    0.0  2
} {
  place_inst -name $name -location [list [expr {$middle + $column}] [expr {$row - $row_height * $level}]]
}
foreach copy $copies {
  set suffix [string range $copy 2 end]
  place_inst -name u_clock_$suffix -location [list [on_site $clock_x($copy)] $row]
  place_inst -name u_reg_clock_$suffix -location [list [on_site $clock_x($copy)] [expr {$row - $row_height}]]
}

# Nothing may stand against a pin: each chip port stands 20 um out from the
# pin that it drives or reads, beyond the recommended halo, on the pin's
# layer and track, and the path between them must be free.
set reach [expr {20 * $units}]
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  lappend boxes [list [$inst getName] [$inst getBBox]]
}
foreach copy $copies {
  set inst [$block findInst $copy]
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set shape [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set path [list $x $y $x $y]
    if {[$shape xMin] == [$outline xMin]} {
      set x [expr {[$shape xMin] - $reach}]
      set path [list $x $y [$shape xMin] $y]
    } elseif {[$shape xMax] == [$outline xMax]} {
      set x [expr {[$shape xMax] + $reach}]
      set path [list [$shape xMax] $y $x $y]
    } elseif {[$shape yMin] == [$outline yMin]} {
      set y [expr {[$shape yMin] - $reach}]
      set path [list $x $y $x [$shape yMin]]
    } elseif {[$shape yMax] == [$outline yMax]} {
      set y [expr {[$shape yMax] + $reach}]
      set path [list $x [$shape yMax] $x $y]
    }
    lassign $path path_lx path_ly path_ux path_uy
    foreach entry $boxes {
      lassign $entry other box
      if {$path_ux > [$box xMin] && $path_lx < [$box xMax] && $path_uy > [$box yMin] && $path_ly < [$box yMax]} {
        fail "floorplan: the way to $copy/[[$iterm getMTerm] getName] crosses $other"
      }
    }
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list [microns $x] [microns $y]]
    }
  }
}
if {!$failures} {
  puts "PASS floorplan: the way to every pin of both copies is free, demodulator SRAMs on the north edges"
}
set port [[$block findBTerm clk] getName]
place_pin -pin_name $port -layer Metal2 -location [list [expr {$middle - 40}] 0.36]

# Clocks
# A speed grade gives its own clk period.
set clk_period 7.518
if {[info exists ::env(CHECK_PERIOD)]} {
  set clk_period $::env(CHECK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
create_generated_clock -name reg_clk -source [get_pins u_divider/CLK] -divide_by 2 [get_pins u_divider/Q]
set_propagated_clock [all_clocks]

# Margins
# The view's setup and hold times hold the on-chip variation but no clock
# uncertainty, and its clock-to-output times hold neither, so the chip adds
# both as the specification gives them. The derates touch delays only, not
# the view's checks.
set derate 0.05
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early [expr {1 - $derate}] -cell_delay
set_timing_derate -late [expr {1 + $derate}] -cell_delay
set_timing_derate -early [expr {1 - $derate}] -net_delay
set_timing_derate -late [expr {1 + $derate}] -net_delay
source $platform/setRC.tcl
estimate_parasitics -placement

# Clock insertion of a copy
# The chip's tree serves the neighbours of each copy as late as the latest
# register inside, which the view gives as its longest clock tree path.
proc clock_tree_delay {pin slew} {
  global macro_lib
  set channel [open $macro_lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set start [string first "timing_type : max_clock_tree_path;" $text $start]
  regexp -start $start {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
  regexp $pattern $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
  set low [lindex $slews $index-1]
  set high [lindex $slews $index]
  set fraction [expr {($slew - $low) / ($high - $low)}]
  expr {[lindex $values $index-1] + $fraction * ([lindex $values $index] - [lindex $values $index-1])}
}

# Port budgets
# Each budget counts from the clock arrival at the registers of a copy, late
# or early as the check needs it. The reset controller keeps the budget that
# it has at 133 MHz at every speed grade. Neighbours drive and load every pin as the
# macro's own constraints assume.
set budgets [subst {
  s_axis_tvalid  clk     2.7
  s_axis_tdata*  clk     2.7
  s_axis_tready  clk     2.7
  m_axis_*       clk     3.4
  s_axil_*       reg_clk 7.5
  rst_n          clk     3.759
  reg_rst_n      reg_clk 7.5
  scan_*         clk     [expr {$clk_period / 4}]
  test_mode      clk     [expr {$clk_period / 4}]
}]
worst_slack -max
foreach copy $copies {
  set prefix [string range $copy 2 end]
  foreach clock {clk reg_clk} {
    set insertion($copy,$clock) [clock_tree_delay $clock [get_property [get_pins $copy/$clock] slew_max]]
  }
  foreach {pattern clock budget} $budgets {
    set reference [list -clock $clock -reference_pin [get_pins $copy/$clock]]
    set late [expr {(1 + $derate) * $insertion($copy,$clock)}]
    set early [expr {(1 - $derate) * $insertion($copy,$clock)}]
    set inputs [get_ports -quiet ${prefix}_$pattern -filter "direction == input"]
    set outputs [get_ports -quiet ${prefix}_$pattern -filter "direction == output"]
    if {[llength $inputs]} {
      set_input_delay {*}$reference -max [expr {$late + $budget}] $inputs
      set_input_delay {*}$reference -min $early $inputs
      set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
    }
    if {[llength $outputs]} {
      set_output_delay {*}$reference -max [expr {$budget - $early}] $outputs
      set_output_delay {*}$reference -min [expr {-$late}] $outputs
      set_load 0.010 $outputs
    }
  }
}

# Port slacks
# Every input that reaches a gate inside must meet setup and hold, and every
# output must be timed.
proc slack {object side} {
  set value [get_property $object slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e3} {
    return ""
  }
  return $value
}
set interfaces {
  samples  s_axis_*
  residual m_axis_*
  register s_axil_*
  resets   {rst_n reg_rst_n}
  test     {scan_* test_mode}
}
if {![dict size $gate_area]} {
  fail "abstract: no pin states a gate area"
}
set unread {}
set report [open $::env(CHECK_DIR)/slacks_$corner.tsv w]
puts $report "copy\tpin\tsetup\thold"
foreach copy $copies {
  set prefix [string range $copy 2 end]
  foreach {interface patterns} $interfaces {
    foreach pattern $patterns {
      foreach pin [get_pins $copy/$pattern] {
        set name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] eq "input"} {
          set object $pin
          if {![dict exists $gate_area $name] || [dict get $gate_area $name] == 0} {
            lappend unread $copy/$name
            continue
          }
        } else {
          set object [get_ports ${prefix}_$name]
        }
        set setup [slack $object max]
        set hold [slack $object min]
        puts $report "$copy\t$name\t$setup\t$hold"
        if {$setup eq "" || $hold eq ""} {
          fail "timing: $copy/$name is not timed at the $corner corner"
          continue
        }
        foreach side {setup hold} value [list $setup $hold] {
          if {![info exists worst($interface,$side)] || $value < [lindex $worst($interface,$side) 0]} {
            set worst($interface,$side) [list $value $copy/$name]
          }
        }
      }
    }
  }
}
close $report
puts "INFO unread inputs, not timed: [llength $unread] ([lrange $unread 0 3] ...)"
foreach {interface patterns} $interfaces {
  foreach side {setup hold} {
    lassign $worst($interface,$side) value pin
    set verdict [expr {$value >= 0 ? "PASS" : "FAIL"}]
    if {$value < 0} {
      incr failures
    }
    puts [format "%s timing: %-8s %-5s slack %7.3f ns at %s (%s)" $verdict $interface $side $value $pin $corner]
  }
}

# Clock pin alignment
# Each rising edge of reg_clk must reach a copy within 0.1 ns of the clk
# edge that it coincides with.
foreach copy $copies {
  foreach side {max min} {
    set clk_arrival [get_property [get_pins $copy/clk] arrival_${side}_rise]
    set reg_clk_arrival [get_property [get_pins $copy/reg_clk] arrival_${side}_rise]
    set offset [expr {$reg_clk_arrival - $clk_arrival}]
    set verdict [expr {abs($offset) <= 0.1 ? "PASS" : "FAIL"}]
    if {abs($offset) > 0.1} {
      incr failures
    }
    puts [format "%s clocks: %s reg_clk %.3f ns after clk (%s, %s)" $verdict $copy $offset $side $corner]
  }
}

# Chip routing
# Every net of the chip, which reaches every signal pin of both copies, is
# routed globally and then in detail over the copies' abstract. The router
# must find access to every pin and leave no DRC marker. Note that the router
# lets a wire overlap an instance's obstruction where that covers one of the
# instance's pins, so it does not see a pin buried in an obstruction. The
# window test of the abstract above catches that case.
if {[info exists ::env(CHECK_ROUTE)] && $::env(CHECK_ROUTE) eq "1"} {
  set drc_report $::env(CHECK_DIR)/route_drc.rpt
  file delete $drc_report
  set_routing_layers -signal Metal2-Metal5

  set started [clock seconds]
  if {[catch {global_route} message]} {
    fail "route: global routing stopped: $message"
  } elseif {[catch {detailed_route -output_drc $drc_report -verbose 0} message]} {
    fail "route: detailed routing stopped: $message"
  } elseif {![file exists $drc_report]} {
    fail "route: the router wrote no DRC report"
  } else {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    set routed 0
    set unrouted {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      } else {
        incr routed
      }
    }
    if {$markers || [llength $unrouted]} {
      fail "route: $markers DRC markers, [llength $unrouted] nets without wires [lrange $unrouted 0 3]"
    } else {
      puts "PASS route: $routed nets to both copies routed in detail, no DRC marker ([expr {[clock seconds] - $started}] s)"
    }
  }
}

puts "INTEGRATION CHECK [expr {$failures ? "FAIL" : "PASS"}] ($corner, $failures failures)"
exit [expr {$failures ? 1 : 0}]
