# Equivalence, scan shift and four-state reset checks

include tools/checks.mk

CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_STAGE ?= place
CHECK_NETLIST := $(CHECKS_DIR)/$(CHECK_STAGE).v
CHAINS_REPORT ?= $(BUILD_DIR)/scan/chains.rpt

.PHONY: equiv equiv-fails scan-shift scan-shift-fails xcheck xcheck-fails xcheck-test-mode xcheck-test-mode-fails \
  bench-macro-fault bench-macro-fault-fails antenna-pins antenna-pins-fails

# Netlist of the checked stage, with scan flops and chains
$(CHECK_NETLIST): $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb $(call inputs,netlist_$(CHECK_STAGE),scripts/write_netlist.tcl)
	mkdir -p $(@D)
	STAGE=$(CHECK_STAGE) $(call layout,scripts/write_netlist.tcl,$(CHECKS_DIR)/netlist.log) || (tail -20 $(CHECKS_DIR)/netlist.log; exit 1)

# Equivalence with the RTL in functional mode
equiv: $(CHECK_NETLIST) $(SYNTH) tools/equivalence.sh tools/equivalence.yaml
	$(call prove_equivalent,$(CHECK_NETLIST),$(CHECKS_DIR)/equiv)

# The proof must fail on a netlist with two residual output bits swapped.
# A NAND turned into a NOR deep in the BIST compare logic left the checker
# undecided after 690 s (exit 2), which is no proof of a fault either.
equiv-fails: $(CHECK_NETLIST) $(SYNTH) tools/equivalence.sh tools/equivalence.yaml
	sed -e 's/\.X(m_axis_tdata\[0\])/.X(swapped_bit)/' -e 's/\.X(m_axis_tdata\[1\])/.X(m_axis_tdata[0])/' \
	  -e 's/\.X(swapped_bit)/.X(m_axis_tdata[1])/' $(CHECK_NETLIST) > $(CHECKS_DIR)/bits_swapped.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/bits_swapped.v
	$(call prove_equivalent,$(CHECKS_DIR)/bits_swapped.v,$(CHECKS_DIR)/equiv_bits_swapped); test $$? -eq 1

# Scan shift through every chain
scan-shift: $(CHECK_NETLIST) $(SCAN) scripts/scan_shift.sh tb/scan/scan_shift_tb.sv
	scripts/scan_shift.sh $(CHECK_NETLIST) $(CHAINS_REPORT) $(CHECKS_DIR)/scan_shift.f
	$(call simulate,scan_shift_tb,$(CHECKS_DIR)/scan_shift.f,$(CHECKS_DIR)/scan_shift.log) || (tail -20 $(CHECKS_DIR)/scan_shift.log; exit 1)
	grep '^chain\|^SCAN SHIFT' $(CHECKS_DIR)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan_shift.log

# The shift must fail on a netlist with one scan input left open.
scan-shift-fails: $(CHECK_NETLIST) $(SCAN) scripts/scan_shift.sh tb/scan/scan_shift_tb.sv
	awk '/\.SCD\(/ && ++count == 1000 { sub(/\.SCD\([^)]*\)* *\)/, ".SCD()") } { print }' $(CHECK_NETLIST) > $(CHECKS_DIR)/link_cut.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/link_cut.v
	scripts/scan_shift.sh $(CHECKS_DIR)/link_cut.v $(CHAINS_REPORT) $(CHECKS_DIR)/link_cut.f
	! $(call simulate,scan_shift_tb,$(CHECKS_DIR)/link_cut.f,$(CHECKS_DIR)/link_cut.log)
	grep '^SCAN SHIFT FAIL' $(CHECKS_DIR)/link_cut.log

# Control outputs known after reset, in the RTL with the SRAMs from X
xcheck: $(RTL_FILES) scripts/xcheck.f tb/xcheck/xcheck_tb.sv
	mkdir -p $(CHECKS_DIR)
	$(call simulate,xcheck_tb,scripts/xcheck.f,$(CHECKS_DIR)/xcheck.log,$(RTL_FILES)) || (tail -20 $(CHECKS_DIR)/xcheck.log; exit 1)
	grep '^XCHECK\|cycles after reset' $(CHECKS_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck.log

# The check must fail on a register port whose bvalid has no reset.
xcheck-fails: $(RTL_FILES) scripts/xcheck.f tb/xcheck/xcheck_tb.sv
	mkdir -p $(CHECKS_DIR)/bvalid_unreset
	sed "0,/s_axil_bvalid <= 1'b0;/{//d}" rtl/oshun_regs.sv > $(CHECKS_DIR)/bvalid_unreset/oshun_regs.sv
	! cmp -s rtl/oshun_regs.sv $(CHECKS_DIR)/bvalid_unreset/oshun_regs.sv
	! $(call simulate,xcheck_tb,scripts/xcheck.f,$(CHECKS_DIR)/bvalid_unreset.log,$(filter-out rtl/oshun_regs.sv,$(RTL_FILES)) $(CHECKS_DIR)/bvalid_unreset/oshun_regs.sv)
	grep '^XCHECK FAIL' $(CHECKS_DIR)/bvalid_unreset.log

# The same with test_mode high, where the reset pins drive the internal resets
# and the outputs must be known from the fall of the pins on
xcheck-test-mode: $(RTL_FILES) scripts/xcheck.f tb/xcheck/xcheck_tb.sv
	mkdir -p $(CHECKS_DIR)
	$(call simulate,xcheck_tb,scripts/xcheck.f,$(CHECKS_DIR)/xcheck_test_mode.log,$(RTL_FILES) +test_mode) || (tail -20 $(CHECKS_DIR)/xcheck_test_mode.log; exit 1)
	grep '^XCHECK\|cycles from the fall' $(CHECKS_DIR)/xcheck_test_mode.log
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck_test_mode.log

# It must fail on a reset synchronizer that ignores test_mode, whose outputs
# stay unknown until two clock edges have sampled the pins.
xcheck-test-mode-fails: $(RTL_FILES) scripts/xcheck.f tb/xcheck/xcheck_tb.sv
	mkdir -p $(CHECKS_DIR)/bypass_ignored
	sed 's/assign rst_sync_n = test_mode ? rst_n : stage2;/assign rst_sync_n = stage2;/' rtl/oshun_reset_sync.sv > $(CHECKS_DIR)/bypass_ignored/oshun_reset_sync.sv
	! cmp -s rtl/oshun_reset_sync.sv $(CHECKS_DIR)/bypass_ignored/oshun_reset_sync.sv
	! $(call simulate,xcheck_tb,scripts/xcheck.f,$(CHECKS_DIR)/bypass_ignored.log,$(filter-out rtl/oshun_reset_sync.sv,$(RTL_FILES)) $(CHECKS_DIR)/bypass_ignored/oshun_reset_sync.sv +test_mode)
	grep '^XCHECK FAIL' $(CHECKS_DIR)/bypass_ignored.log

# A stuck-at cell in fold bank 0's simulation model must make memory BIST
# report that bank alone, which fails the bist run on its STATUS read. The run
# reuses the bench that the sign-off command built for BENCH_RUN.
BENCH_RUN ?= $(BUILD_DIR)/ci/function/bench/run.test=bist.log.cmd

bench-macro-fault:
	mkdir -p $(CHECKS_DIR)
	scripts/bench_fault.sh $(BENCH_RUN) sa0,fold0,17,45 0x1 $(CHECKS_DIR)/macro_fault.log

# The script must fail when the bank it expects is not the one that BIST flags
bench-macro-fault-fails:
	mkdir -p $(CHECKS_DIR)
	! scripts/bench_fault.sh $(BENCH_RUN) sa1,synthesis1,40,20 0x1 $(CHECKS_DIR)/macro_fault_wrong_bank.log \
	  > $(CHECKS_DIR)/macro_fault_wrong_bank.out
	cat $(CHECKS_DIR)/macro_fault_wrong_bank.out
	grep -q '^bench fault: BIST_FAIL reads 8, expected 1' $(CHECKS_DIR)/macro_fault_wrong_bank.out

# Antenna figures of chosen pins: the loads, diodes and wire of the final
# layout, beside the figures that the level's abstract gives the chip. The
# final layout is read as it stands and never rebuilt here.
ANTENNA_PINS ?= scan_in[4] rst_n
ANTENNA_DIR := $(BUILD_DIR)/antenna
antenna_pins = ANTENNA_PINS="$(1)" ANTENNA_VIEW=$(2) ANTENNA_REPORT=$(3).rpt $(call layout,scripts/antenna_pins.tcl,$(3).log)

antenna-pins: scripts/antenna_pins.tcl
	mkdir -p $(ANTENNA_DIR)
	rm -f $(ANTENNA_DIR)/pins.rpt
	$(call antenna_pins,$(ANTENNA_PINS),$(COMMITTED_VIEWS)/$(DESIGN).lef,$(ANTENNA_DIR)/pins) || (tail -5 $(ANTENNA_DIR)/pins.log; exit 1)
	cat $(ANTENNA_DIR)/pins.rpt

# The report must fail on a pin that the layout lacks, and on an abstract
# line of a form that it does not read (an area without its layer).
antenna-pins-fails: scripts/antenna_pins.tcl
	mkdir -p $(ANTENNA_DIR)
	! $(call antenna_pins,scan_in[4] scan_in[8],$(COMMITTED_VIEWS)/$(DESIGN).lef,$(ANTENNA_DIR)/missing_pin)
	grep 'no pin scan_in\[8\]' $(ANTENNA_DIR)/missing_pin.log
	sed '/^  PIN rst_n$$/a\    ANTENNAGATEAREA 0.2132 ;' $(COMMITTED_VIEWS)/$(DESIGN).lef > $(ANTENNA_DIR)/unread_line.lef
	! cmp -s $(COMMITTED_VIEWS)/$(DESIGN).lef $(ANTENNA_DIR)/unread_line.lef
	! $(call antenna_pins,rst_n,$(ANTENNA_DIR)/unread_line.lef,$(ANTENNA_DIR)/unread_line)
	grep 'unparsed line in pin rst_n' $(ANTENNA_DIR)/unread_line.log
