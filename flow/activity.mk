# Clock gate activity of the low-power level, against the load conditions and
# against the SRAM reads, on the bench's workload and on its planner run,
# since the workload never starts the planner

include tools/bench.mk

LP_ACTIVITY_DIR := $(LP_DIR)/activity
LP_STUCK_DIR := $(LP_ACTIVITY_DIR)/stuck
LP_READS_DIR := $(LP_DIR)/reads
ACTIVITY_GATES := scripts/activity_gates.txt
READ_GATES := scripts/read_gates.txt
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
$(ACTIVITY_CHECK) probe $(ACTIVITY_GATES) $(2)/probe.sv --reads $(READ_GATES)
$(call build_bench,$(2)/obj,oshun_tb,$(call activity_files,$(1)) $(2)/probe.sv,$(2)/build.log) \
  || (grep -i -m 20 error $(2)/build.log; echo "FAIL the bench did not build with the probe ($(2)/build.log)"; exit 1)
$(call run_bench,$(2)/obj,+test=$(3) +cases=$(1)/tests/cases,$(2)/$(3).log) \
  || (tail -20 $(2)/$(3).log; echo "FAIL the $(3) run stopped ($(2)/$(3).log)"; exit 1)
endef

# $(call activity_report,DIR,TEST): both judgements of DIR/TEST.log
activity_report = $(ACTIVITY_CHECK) report $(ACTIVITY_GATES) $(1)/$(2).log --reads $(READ_GATES)

# $(call activity_check,SOURCE,DIR): the workload and the planner run
define activity_check
$(call activity_run,$(1),$(2),workload)
$(call activity_report,$(2),workload)
$(call run_bench,$(2)/obj,+test=planner +cases=$(1)/tests/cases,$(2)/planner.log) \
  || (tail -20 $(2)/planner.log; echo "FAIL the planner run stopped ($(2)/planner.log)"; exit 1)
$(call activity_report,$(2),planner)
endef

# $(call activity_fault,SOURCE,DIR,PATCH,GATE): the workload on a patched copy
# of SOURCE, which the check must fail with GATE on its first FAIL line
define activity_fault
rm -rf $(2)
mkdir -p $(2)/src
cp -r $(1)/rtl $(1)/tb $(1)/tests $(2)/src/
patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(2)/src < $(3)
$(call activity_run,$(2)/src,$(2),workload)
! $(call activity_report,$(2),workload) > $(2)/report.txt
cat $(2)/report.txt
grep -m 1 '^FAIL' $(2)/report.txt | grep -q -F 'FAIL $(4):'
endef

.PHONY: lp-activity-check lp-activity-check-fails lp-read-check-fails

lp-activity-check: $(LP_SRC)/patched
	$(call activity_check,$(LP_SRC),$(LP_ACTIVITY_DIR))

# With the fold's sum gate tied open, the check must fail on that gate alone.
lp-activity-check-fails: $(LP_SRC)/patched
	$(call activity_fault,$(LP_SRC),$(LP_STUCK_DIR),tests/faults/lp_enable_stuck.patch,u_fold.u_sum_gate)
	test $$(grep -c '^FAIL' $(LP_STUCK_DIR)/report.txt) -eq 1

# Two widened enables whose registers' load conditions widen with them, so
# that only the count against the macro reads can find them
lp-read-check-fails: $(LP_SRC)/patched
	$(call activity_fault,$(LP_SRC),$(LP_READS_DIR)/sampled_bist,tests/faults/lp_read_sampled_bist.patch,u_comb.g_bank[1].u_sram.u_rdata_gate)
	$(call activity_fault,$(LP_SRC),$(LP_READS_DIR)/fresh_slot,tests/faults/lp_read_fresh_slot.patch,u_fold.g_slot[1].u_buffer_gate)
