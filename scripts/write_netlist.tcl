# Netlist of one layout stage, for the equivalence check and the scan shift simulation
set build $::env(BUILD_DIR)
set stage $::env(STAGE)

read_db $build/$stage/oshun_cpd.odb
file mkdir $build/checks
write_verilog $build/checks/$stage.v
