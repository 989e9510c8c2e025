# Static IR drop, fed only where the chip's TopMetal2 straps cross
source flow/design.tcl

# The drop is judged at the typical corner, as the sign-off does.
set ::clock_tree_built 1
open_stage final typ
read_spef $build/final/$design.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Feed points
# Each TopMetal1 strap of a net is fed where the chip's strap of the same net
# crosses it.
proc feed_points {net_name} {
  global block dbu die feed_pitch feed_offsets
  set points {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {double([$box yMin]) / $dbu}]
      set high [expr {double([$box yMax]) / $dbu}]
      for {set y [dict get $feed_offsets $net_name]} {$y < [$die yMax] / $dbu} {set y [expr {$y + $feed_pitch}]} {
        if {$y >= $low && $y <= $high} {
          lappend points [list $x $y]
        }
      }
    }
  }
  lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]
}

file mkdir $build/power
set toml [open $build/power/sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set points [feed_points $net]
  set sources [open $build/power/$net.vsrc w]
  foreach point $points {
    puts $sources [format "%.3f,%.3f,%.1f,%.2f" {*}$point $feed_size [expr {$net eq "VDD" ? $supply_voltage : 0.0}]]
  }
  close $sources
  puts $toml "sources.$net = \[[join [lmap point $points {format {["TopMetal1", %.3f, %.3f]} {*}$point}] {, }]\]"
  puts "$net: [llength $points] feed points"
}
close $toml

# Drop
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage -corner typ
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typ
report_power -corner typ > $build/power/power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner typ -vsrc $build/power/$net.vsrc \
    -voltage_file $build/power/$net.voltage.csv -error_file $build/power/$net.errors.rpt
}
