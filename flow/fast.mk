# 160 MHz speed grade, oshun_cpd_fast: release 2.3's RTL with the commit and
# core reset repair and the speed patch, through the frozen flow's stages in
# a build folder of its own, with the low-power level's outline, pin plan,
# regions, spare plan and spare gates

FAST_DIR := $(BUILD_DIR)/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := $(wildcard eco/fast/rtl.patch)
FAST_RTL_FILES = $(subst $(ECO_SRC)/,$(FAST_SRC)/,$(ECO_RTL_FILES)) $(FAST_SRC)/$(COMMIT_RESET_RTL_FILE)
FAST_SETTINGS := flow/fast_settings.tcl
FAST_SDC := constraints/oshun_cpd_fast.sdc
FAST_LEVEL_SCRIPTS := flow/lp_settings.tcl flow/compact_settings.tcl flow/spare_gates.tcl flow/clock_gate_centroids.tcl flow/tie_chains.tcl

FAST_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(FAST_DIR) RTL_FILES="$(FAST_RTL_FILES)" SDC_FILE=$(FAST_SDC) \
  LEVEL_SETTINGS=$(FAST_SETTINGS) LEVEL_SCRIPTS="$(FAST_LEVEL_SCRIPTS)" \
  PIN_PLAN=flow/compact_pin_plan.txt PIN_PLAN_LEVEL=compact \
  SIGNOFF_CONFIG=signoff/oshun_cpd_fast.toml COMMITTED_VIEWS=views/fast CHAINS_REPORT=$(FAST_DIR)/place/chains.rpt

.PHONY: fast-src

fast-src: $(FAST_SRC)/patched

# The low-power level's sources, patched again
$(FAST_SRC)/patched: $(LP_SRC)/patched $(call inputs,fast_src,$(FAST_PATCHES))
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FAST_SRC) < $$patch || exit 1; done
	touch $@

# Any target of the frozen flow, such as fast-place or fast-views
fast-%: $(FAST_SRC)/patched
	$(FAST_MAKE) $*

# Failing endpoints at 160 MHz by class, for a layout stage of this level
# (STAGE=place, cts, repair, grt or final) or, with LEVEL=unrecovered, of
# release 2.3's own flow rerun without power recovery
STAGE ?= final
LEVEL ?= fast
UNRECOVERED_DIR := $(BUILD_DIR)/lp_unrecovered
SPEED_DIR = $(if $(filter unrecovered,$(LEVEL)),$(UNRECOVERED_DIR),$(FAST_DIR))
SPEED_TABLE = $(SPEED_DIR)/speed/$(STAGE)
SPEED_CLASSES := python3 scripts/speed_classes.py

.PHONY: speed-analysis lp-unrecovered

lp-unrecovered: $(LP_SRC)/patched
	$(LP_MAKE) BUILD_DIR=$(UNRECOVERED_DIR) LEVEL_SETTINGS=flow/fast_analysis_settings.tcl CHAINS_REPORT=$(UNRECOVERED_DIR)/place/chains.rpt final

speed-analysis: $(if $(filter unrecovered,$(LEVEL)),lp-unrecovered,$(FAST_SRC)/patched)
	$(if $(filter unrecovered,$(LEVEL)),,$(FAST_MAKE) $(STAGE))
	mkdir -p $(SPEED_DIR)/speed
	BUILD_DIR=$(SPEED_DIR) SDC_FILE=$(FAST_SDC) LEVEL_SETTINGS=$(if $(filter unrecovered,$(LEVEL)),flow/fast_analysis_settings.tcl,$(FAST_SETTINGS)) \
	  STAGE=$(STAGE) ENDPOINTS=$(SPEED_TABLE).tsv $(call layout,flow/speed_analysis.tcl,$(SPEED_TABLE).log) \
	  || (tail -20 $(SPEED_TABLE).log; exit 1)
	$(SPEED_CLASSES) scripts/speed_classes.txt $(SPEED_TABLE).tsv | tee $(SPEED_TABLE).txt

# Sign-off of the speed grade and its own checks. The die and grid are the
# compact derivative's, and so are the feed points.
.PHONY: fast-signoff fast-checks

fast-signoff: $(FAST_SRC)/patched
	$(FAST_MAKE) gds power views
	cmp -s <(tail -n +3 $(LP_POWER_SOURCES)) $(FAST_DIR)/power/sources.toml \
	  || (echo "$(LP_POWER_SOURCES) differs from the speed grade's feed points"; exit 1)
	set -o pipefail; signoff run signoff/oshun_cpd_fast.toml -j 8 $(SIGNOFF_ARGS) | tee $(FAST_DIR)/signoff.log
	$(MAKE) fast-checks

fast-checks: $(FAST_SRC)/patched
	$(FAST_MAKE) check-floorplan equiv scan-shift xcheck xcheck-test-mode integration-check CHECK_STAGE=final INTEGRATION_PERIOD=6.25
	grep -q '^both .*(met).*(met)$$' $(FAST_DIR)/final/clock.rpt || (cat $(FAST_DIR)/final/clock.rpt; exit 1)
	$(MAKE) fast-activity-check fast-abstract-against-lp fast-spare-branches

# The abstract against the low-power level's committed one, pin by pin,
# since a chip swaps the two in one slot
.PHONY: fast-abstract-against-lp
fast-abstract-against-lp: $(FAST_SRC)/patched
	$(FAST_MAKE) views
	python3 scripts/abstract_diff.py views/lp/$(DESIGN).lef $(FAST_DIR)/views/$(DESIGN).lef | tee $(FAST_DIR)/abstract_diff.txt

# Power of each spare clock gate's branch once a metal ECO opens it
.PHONY: fast-spare-branches
fast-spare-branches: $(FAST_SRC)/patched
	$(FAST_MAKE) final
	BUILD_DIR=$(FAST_DIR) LEVEL_SETTINGS=$(FAST_SETTINGS) SDC_FILE=$(FAST_SDC) $(call layout,flow/spare_branches.tcl,$(FAST_DIR)/power/spare_branches.log) \
	  || (tail -20 $(FAST_DIR)/power/spare_branches.log; exit 1)
	cat $(FAST_DIR)/power/spare_branches.rpt

# Clock gate activity against the load conditions and the SRAM reads, and
# the same faults as at the low-power level, which the check must find here
FAST_ACTIVITY_DIR := $(FAST_DIR)/activity
.PHONY: fast-activity-check fast-activity-check-fails

fast-activity-check: $(FAST_SRC)/patched
	$(call activity_check,$(FAST_SRC),$(FAST_ACTIVITY_DIR))

fast-activity-check-fails: $(FAST_SRC)/patched
	$(call activity_fault,$(FAST_SRC),$(FAST_ACTIVITY_DIR)/stuck,tests/faults/lp_enable_stuck.patch,u_fold.u_sum_gate)
	$(call activity_fault,$(FAST_SRC),$(FAST_ACTIVITY_DIR)/sampled_bist,tests/faults/lp_read_sampled_bist.patch,u_comb.g_bank[1].u_sram.u_rdata_gate)
	$(call activity_fault,$(FAST_SRC),$(FAST_ACTIVITY_DIR)/fresh_slot,tests/faults/lp_read_fresh_slot.patch,u_fold.g_slot[1].u_buffer_gate)

# The speed grade's layout timed at 133 MHz with the low-power level's
# constraints, which the integration notes quote
.PHONY: fast-timing-133
fast-timing-133: $(FAST_SRC)/patched
	$(FAST_MAKE) final
	mkdir -p $(FAST_DIR)/speed
	BUILD_DIR=$(FAST_DIR) SDC_FILE=$(LP_SDC) LEVEL_SETTINGS=$(FAST_SETTINGS) STAGE=final ENDPOINTS=$(FAST_DIR)/speed/final_133.tsv \
	  $(call layout,flow/speed_analysis.tcl,$(FAST_DIR)/speed/final_133.log) || (tail -20 $(FAST_DIR)/speed/final_133.log; exit 1)
	cat $(FAST_DIR)/speed/final_133.slack.rpt

# A garbled line in the endpoint table must stop the class table.
.PHONY: speed-analysis-fails
speed-analysis-fails:
	mkdir -p $(FAST_DIR)/speed
	printf 'slack\tstart\tend\tstart_clock\tend_clock\n-0.1\tg_lane[0].u_lane.mul_tag[0]/Q\n' > $(FAST_DIR)/speed/garbled.tsv
	! $(SPEED_CLASSES) scripts/speed_classes.txt $(FAST_DIR)/speed/garbled.tsv > $(FAST_DIR)/speed/garbled.txt 2>&1
	cat $(FAST_DIR)/speed/garbled.txt
	grep -q '^FAIL .*garbled.tsv:2: unparsed line' $(FAST_DIR)/speed/garbled.txt
