# Port timing of the final layout at one corner, in the functional mode as
# sign-off reads it, for comparison with the Liberty model
source flow/design.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set out $::env(COMPARE_DIR)
file mkdir $out

set ::clock_tree_built 1
open_stage final [list $corner]
read_spef $views/${design}_$corner.spef

# Mean register arrival of each clock, the origin of the port budgets, and
# the clock's arrival behind its pin, where the model's arcs begin
set channel [open $out/ports_$corner.tsv w]
foreach clock {clk reg_clk} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
  set late [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
  set early [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_min_rise}]]
  puts $channel [join [list clock $clock [get_property [get_clocks $clock] period] [mean_clock_arrival $clock] $late $early] \t]
}

# Each port's arrival, required time, slack and slew, for both edges
puts $channel "port\tname\tdirection\tedge\tarrival_max\tarrival_min\trequired_max\trequired_min\tslack_max\tslack_min\tslew_max\tslew_min"
foreach port [get_ports *] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set row [list port $name [get_property $port direction] $edge]
    foreach property {arrival_max arrival_min required_max required_min slack_max slack_min slew_max slew_min} {
      lappend row [get_property $port ${property}_$edge]
    }
    puts $channel [join $row \t]
  }
}
close $channel

# Paths of the ports in the comparison table
file delete $out/paths_$corner.rpt
set shown {s_axis_tvalid s_axis_tdata[0] s_axis_tdata[23] s_axis_tready m_axis_tvalid m_axis_tdata[0] m_axis_tdata[23]
  s_axil_awaddr[2] s_axil_wdata[0] s_axil_wvalid s_axil_rdata[0] s_axil_rvalid s_axil_bvalid}
foreach side {max min} {
  foreach name $shown {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      report_checks -from $port -path_delay $side -digits 3 >> $out/paths_$corner.rpt
    } else {
      report_checks -to $port -path_delay $side -digits 3 >> $out/paths_$corner.rpt
    }
  }
}
