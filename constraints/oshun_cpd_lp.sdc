# oshun_cpd constraints of the low-power level: those of every level, and the
# spare clock gates
source constraints/oshun_cpd.sdc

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
