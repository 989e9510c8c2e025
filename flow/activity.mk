# Clock gate activity of the low-power level on the bench's workload, and on
# its planner run, since the workload never starts the planner

include tools/bench.mk

LP_ACTIVITY_DIR := $(LP_DIR)/activity
LP_STUCK_DIR := $(LP_ACTIVITY_DIR)/stuck
ACTIVITY_GATES := scripts/activity_gates.txt
ACTIVITY_CHECK := python3 scripts/activity_check.py
SRAM_CORE_MODEL := $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(call activity_files,SOURCE): the bench with its macro models and the
# level's RTL, all taken from SOURCE, a copy of the level's sources
activity_files = $(1)/rtl/oshun_pkg.sv $(SRAM_CORE_MODEL) $(1)/tb/oshun_tb_memory.sv $(1)/tb/oshun_tb_macros.sv \
  $(CELL_MODELS) $(filter-out %/oshun_pkg.sv,$(subst $(LP_SRC)/,$(1)/,$(LP_RTL_FILES))) $(1)/tb/oshun_tb.sv

# $(call activity_run,SOURCE,DIR,TEST): one run with the probe, into DIR/TEST.log
define activity_run
rm -rf $(2)/obj
mkdir -p $(2)
$(ACTIVITY_CHECK) probe $(ACTIVITY_GATES) $(2)/probe.sv
$(call build_bench,$(2)/obj,oshun_tb,$(call activity_files,$(1)) $(2)/probe.sv,$(2)/build.log) \
  || (grep -i -m 20 error $(2)/build.log; echo "FAIL the bench did not build with the probe ($(2)/build.log)"; exit 1)
$(call run_bench,$(2)/obj,+test=$(3) +cases=$(1)/tests/cases,$(2)/$(3).log) \
  || (tail -20 $(2)/$(3).log; echo "FAIL the $(3) run stopped ($(2)/$(3).log)"; exit 1)
endef

.PHONY: lp-activity-check lp-activity-check-fails

lp-activity-check: $(LP_SRC)/patched
	$(call activity_run,$(LP_SRC),$(LP_ACTIVITY_DIR),workload)
	$(ACTIVITY_CHECK) report $(ACTIVITY_GATES) $(LP_ACTIVITY_DIR)/workload.log
	$(call run_bench,$(LP_ACTIVITY_DIR)/obj,+test=planner +cases=$(LP_SRC)/tests/cases,$(LP_ACTIVITY_DIR)/planner.log)
	$(ACTIVITY_CHECK) report $(ACTIVITY_GATES) $(LP_ACTIVITY_DIR)/planner.log

# With the fold's sum gate tied open, the check must fail on that gate alone.
lp-activity-check-fails: $(LP_SRC)/patched
	rm -rf $(LP_STUCK_DIR)
	mkdir -p $(LP_STUCK_DIR)/src
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/tests $(LP_STUCK_DIR)/src/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_STUCK_DIR)/src < tests/faults/lp_enable_stuck.patch
	$(call activity_run,$(LP_STUCK_DIR)/src,$(LP_STUCK_DIR),workload)
	! $(ACTIVITY_CHECK) report $(ACTIVITY_GATES) $(LP_STUCK_DIR)/workload.log > $(LP_STUCK_DIR)/report.txt
	cat $(LP_STUCK_DIR)/report.txt
	grep -m 1 '^FAIL' $(LP_STUCK_DIR)/report.txt | grep -q '^FAIL u_fold\.u_sum_gate:'
	test $$(grep -c '^FAIL' $(LP_STUCK_DIR)/report.txt) -eq 1
