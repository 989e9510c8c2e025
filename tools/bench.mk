# Bench builds for the project's own checks, with Verilator's options as
# sign-off builds the bench, which the simulator's verilate mode takes

BENCH_OPTIONS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique

# $(call build_bench,DIR,TOP,FILES,LOG): the program DIR/bench
build_bench = timeout 600 $(SIMULATOR) verilate $(BENCH_OPTIONS) --cc --main --exe --build -j $(THREADS) \
  --Mdir $(1) --prefix Vbench --top-module $(2) -o bench $(3) > $(4) 2>&1

# $(call run_bench,DIR,PLUSARGS,LOG): one run with sign-off's seed
run_bench = timeout 600 $(1)/bench +verilator+seed+1 $(2) > $(3) 2>&1
