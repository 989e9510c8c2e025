# oshun_cpd constraints of the 160 MHz speed grade for the modes func and
# shift, and for the layout flow, with the low-power level's spare clock gates

# Sign-off names the mode. The layout flow reads the file without one and gets
# the functional clocks with scan_en left free, so that repair also sees the
# shift paths.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 6.25
}
create_clock -name clk -period $clk_period [get_ports clk]

# Register clock
# The tester drives both clock pins at 25 MHz in shift, so reg_clk is a clock
# of its own there, in phase with clk.
if {$mode eq "shift"} {
  set reg_clk_period 40.0
  create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
} else {
  set reg_clk_period [expr {2 * $clk_period}]
  create_generated_clock -name reg_clk -source [get_ports clk] -divide_by 2 [get_ports reg_clk]
}

# Uncertainty
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip's divider and its route may misalign the clk and reg_clk pins by up
# to 0.1 ns either way, and the macro must tolerate that, so paths between the
# two clocks carry 0.1 ns more in both directions. The integration notes give
# this as the alignment that the chip must keep.
set pin_skew 0.1
foreach {from to} {clk reg_clk reg_clk clk} {
  set_clock_uncertainty -setup [expr {0.23 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Behind the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "layout"} {
  # test_mode low, since its raw reset bypass is a shift path at 40 ns, and
  # timing it at the core period would only grow the reset trees.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "func"} {
  # Scan is off in functional use and memory BIST.
  set_case_analysis 0 [get_ports scan_en]
  # test_mode low selects the synchronized resets.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift holds every scan flop on its scan input and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# The hand-off timing views leave the drivers out, because the model writer
# would add their delay to every arc.
if {![info exists ::views_session]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Design rules
set_max_fanout 8 [current_design]
# The SRAM inputs allow 0.5952 ns at the slow corner, and every net is held
# to that.
set_max_transition 0.59 [current_design]

source /opt/signoff/sdc.tcl

# Samples in (AXI4-Stream, west edge)
set core [at_mean_arrival clk]
set sample_inputs [get_ports {s_axis_tvalid s_axis_tdata*}]
set_input_delay {*}$core -max 2.7 $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs
set_output_delay {*}$core -max 2.7 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# Residual out (AXI4-Stream, east edge)
set residual_outputs [get_ports m_axis_*]
set_output_delay {*}$core -max 3.4 $residual_outputs
set_output_delay {*}$core -min 0.0 $residual_outputs

# Register port (AXI4-Lite, south edge)
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$register -max 7.5 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 7.5 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# Resets
# Both resets pass a two-flop synchronizer on their own clock in assertion and
# release, so the pins are timed like data. They come from the chip's reset
# controller beside the clock generator, which keeps the budgets that it has
# at 133 MHz, half a period of each clock there, since its own paths do not
# get shorter with the core clock.
set rst_budget 3.759
set reg_rst_budget 7.518
set_input_delay {*}$core -max $rst_budget [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$register -max $reg_rst_budget [get_ports reg_rst_n]
set_input_delay {*}$register -min 0.0 [get_ports reg_rst_n]

# Scan and test ports
# The tester takes a quarter of the period on each side. All test pins are
# timed against clk, which the register clock's chains also meet, since both
# clocks run in phase at the same rate in shift.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set test_budget [expr {$clk_period / 4}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $test_budget $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs

# Spare clock gates
# A tie cell holds each spare gate's enable low, and the timer reads it as a
# constant that stops the clock, so the spare flops and the scan links through
# them would go untimed, in shift too, where scan_en opens every gate. The
# enables are timed high instead, as scan_en has them in shift and as a metal
# ECO that uses a spare ties them, so the spare flops are timed as they run.
set spare_gate_enables [get_pins -quiet spare_gate_*/GATE]
if {[llength $spare_gate_enables]} {
  set_case_analysis 1 $spare_gate_enables
}
