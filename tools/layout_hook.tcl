# Sourced by every layout stage after the constraints
# laypnr's estimates follow set_wire_rc unless they are given the extraction
# rules. With the rules, the clock latency at global route came within 0.01 ns
# of the extracted one, against 0.09 ns without.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Clock pins built ahead of the tree
# laypnr's tree builder takes a latency set on a clock pin as skew to build
# with -latency_as_skew, and then removes the setting. The clock tree stage
# calls this where the tool offers it, and gets the option back.
proc early_clock_pins {pins advance} {
  set_clock_latency [expr {-$advance}] $pins
  return -latency_as_skew
}

# Tightest area of a global route
# laypnr's routability check routes a copy without timing and tells the most
# crowded place, with the share of what detailed routing fills there.
proc report_tightest_area {file} {
  check_routability -report_file $file
}
