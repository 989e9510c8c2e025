# Picture of a layout stage, from its DEF
source flow/settings.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $::env(DEF)

# The offscreen view has no window to fit, so the die is named as the area.
# A routed stage shows its signal wires, a placed one only its cells.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(WIRES)] && $::env(WIRES)} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "Nets/*" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false

# Units in colour
# Registers carry their unit's name. The other cells of the lanes and of the
# southwest group are known by their region group, which a placed DEF keeps.
if {[info exists ::env(UNITS)] && $::env(UNITS)} {
  # Names may escape their brackets.
  set units {
    {{^g_lane\\?\[0} lane0} {{^g_lane\\?\[1} lane1} {{^g_lane\\?\[2} lane2} {{^g_lane\\?\[3} lane3}
    {{^u_fold\.} {}} {{^u_comb\.} {}} {{^u_stream\.} {}} {{^u_update\.} {}}
  }
  set southwest_prefixes {{^u_regs\.} {^u_planner\.} {^u_mbist\.} {^u_core_reset\.} {^u_reg_reset\.}}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set group [$inst getGroup]
    set group_name [expr {$group eq "NULL" ? "" : [$group getName]}]
    set colour -1
    set index 0
    foreach unit $units {
      lassign $unit pattern region
      if {[regexp $pattern $name] || ($region ne "" && $group_name eq $region)} {
        set colour [expr {min($index, 6)}]
        break
      }
      incr index
    }
    if {$colour < 0} {
      foreach pattern $southwest_prefixes {
        if {[regexp $pattern $name] || $group_name eq "southwest"} {
          set colour 7
        }
      }
    }
    if {$colour >= 0} {
      gui::highlight_inst $name $colour
    }
  }
}
# Cells named in a list, such as an ECO's added cells, in one colour, and
# those of a second list, such as the spares that an ECO used, in another
foreach {variable colour} {HIGHLIGHT 3 HIGHLIGHT_MORE 0} {
  if {[info exists ::env($variable)]} {
    set channel [open $::env($variable)]
    foreach line [split [read $channel] \n] {
      if {[llength $line] > 0} {
        gui::highlight_inst [lindex $line 0] $colour
      }
    }
    close $channel
  }
}

save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1000}] $::env(PNG)
