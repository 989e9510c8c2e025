# Low-power derivative, oshun_cpd_lp: the fixed RTL of release 2.2 with the
# power patch and the commit and core reset repair, through the frozen flow's
# stages in a build folder of its own, with the compact derivative's outline,
# pin plan, regions and spare plan

LP_DIR := $(BUILD_DIR)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := eco/lp/rtl.patch $(COMMIT_RESET_PATCHES)
LP_RTL_FILES = $(subst $(ECO_SRC)/,$(LP_SRC)/,$(ECO_RTL_FILES)) $(LP_SRC)/$(COMMIT_RESET_RTL_FILE)
LP_SETTINGS := flow/lp_settings.tcl
LP_SDC := constraints/oshun_cpd_lp.sdc
LP_POWER_SOURCES := signoff/compact_power_sources.toml

LP_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(LP_DIR) RTL_FILES="$(LP_RTL_FILES)" SDC_FILE=$(LP_SDC) \
  LEVEL_SETTINGS=$(LP_SETTINGS) LEVEL_SCRIPTS="flow/compact_settings.tcl flow/spare_gates.tcl flow/clock_gate_centroids.tcl flow/tie_chains.tcl constraints/oshun_cpd.sdc" \
  PIN_PLAN=flow/compact_pin_plan.txt PIN_PLAN_LEVEL=compact \
  SIGNOFF_CONFIG=signoff/oshun_cpd_lp.toml COMMITTED_VIEWS=views/lp CHAINS_REPORT=$(LP_DIR)/place/chains.rpt

.PHONY: lp-src lp-signoff lp-checks

lp-src: $(LP_SRC)/patched

# The release 2.2 sources, patched again
$(LP_SRC)/patched: $(ECO2_SRC)/patched $(call inputs,lp_src,$(LP_PATCHES))
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; done
	touch $@

# Any target of the frozen flow, such as lp-place or lp-views
lp-%: $(LP_SRC)/patched
	$(LP_MAKE) $*

# Sign-off of the low-power level and its own checks. The die and grid are
# the compact derivative's, and so are the feed points.
lp-signoff: $(LP_SRC)/patched
	$(LP_MAKE) gds power views
	cmp -s <(tail -n +3 $(LP_POWER_SOURCES)) $(LP_DIR)/power/sources.toml \
	  || (echo "$(LP_POWER_SOURCES) differs from the low-power level's feed points"; exit 1)
	set -o pipefail; signoff run signoff/oshun_cpd_lp.toml -j 8 $(SIGNOFF_ARGS) | tee $(LP_DIR)/signoff.log
	$(MAKE) lp-checks

lp-checks: $(LP_SRC)/patched
	$(LP_MAKE) check-floorplan equiv scan-shift xcheck xcheck-test-mode integration-check CHECK_STAGE=final
	grep -q '^both .*(met).*(met)$$' $(LP_DIR)/final/clock.rpt || (cat $(LP_DIR)/final/clock.rpt; exit 1)
	$(MAKE) lp-prove lp-activity-check lp-abstract-against-compact lp-spare-branches

# The abstract against the compact derivative's committed one, pin by pin.
# The chip swaps the views, so name, size and pins must be equal, and the
# obstructions are listed.
.PHONY: lp-abstract-against-compact lp-abstract-against-compact-fails

lp-abstract-against-compact: $(LP_SRC)/patched
	$(LP_MAKE) views
	python3 scripts/abstract_diff.py views/compact/$(DESIGN).lef $(LP_DIR)/views/$(DESIGN).lef | tee $(LP_DIR)/abstract_diff.txt

# A sample pin moved by one track must fail the comparison.
lp-abstract-against-compact-fails:
	mkdir -p $(LP_DIR)/abstract
	awk '/^  PIN s_axis_tdata\[5\]$$/ { moving = 1 } moving && /^ *RECT / { $$3 = $$3 + 0.42; $$5 = $$5 + 0.42; moving = 0 } { print }' \
	  views/compact/$(DESIGN).lef > $(LP_DIR)/abstract/pin_moved.lef
	! python3 scripts/abstract_diff.py views/compact/$(DESIGN).lef $(LP_DIR)/abstract/pin_moved.lef > $(LP_DIR)/abstract/pin_moved.txt
	grep '^FAIL pin s_axis_tdata\[5\]' $(LP_DIR)/abstract/pin_moved.txt

# Power of each spare clock gate's branch once a metal ECO opens it, the
# margin that the level keeps under its power goal
.PHONY: lp-spare-branches
lp-spare-branches: $(LP_SRC)/patched
	$(LP_MAKE) final
	BUILD_DIR=$(LP_DIR) LEVEL_SETTINGS=$(LP_SETTINGS) SDC_FILE=$(LP_SDC) $(call layout,flow/spare_branches.tcl,$(LP_DIR)/power/spare_branches.log) \
	  || (tail -20 $(LP_DIR)/power/spare_branches.log; exit 1)
	cat $(LP_DIR)/power/spare_branches.rpt

# Proof of the power RTL against release 2.2's: its synthesized netlist
# against the release 2.2 RTL with the same commit and core reset repair,
# with every clock gate read as the enable of its registers. Only a decided
# proof passes.
LP_PROVE_DIR := $(LP_DIR)/prove
LP_LATE_DIR := $(LP_PROVE_DIR)/late
LP_LATE_RTL_FILES = $(subst $(LP_SRC)/,$(LP_LATE_DIR)/src/,$(LP_RTL_FILES))
LP_REFERENCE_SRC := $(LP_PROVE_DIR)/reference
LP_REFERENCE_PATCHES := eco/commit_reset/rtl.patch
LP_REFERENCE_RTL_FILES = $(subst $(ECO_SRC)/,$(LP_REFERENCE_SRC)/,$(ECO_RTL_FILES)) $(LP_REFERENCE_SRC)/$(COMMIT_RESET_RTL_FILE)

.PHONY: lp-prove lp-prove-fails

$(LP_REFERENCE_SRC)/patched: $(ECO2_SRC)/patched $(call inputs,lp_reference,$(LP_REFERENCE_PATCHES))
	rm -rf $(LP_REFERENCE_SRC)
	mkdir -p $(LP_REFERENCE_SRC)
	cp -r $(ECO2_SRC)/rtl $(LP_REFERENCE_SRC)/
	for patch in $(LP_REFERENCE_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_REFERENCE_SRC) < $$patch || exit 1; done
	touch $@

lp-prove: $(LP_SRC)/patched $(LP_REFERENCE_SRC)/patched
	$(LP_MAKE) synth
	$(call prove_against,$(LP_PROVE_DIR)/power_rtl,$(LP_REFERENCE_RTL_FILES),$(LP_DIR)/synth/$(DESIGN).v,$(LP_DIR)/synth/stages)

# A sum gate that stays closed in a block's first period must fail the proof
# with a difference, not with an undecided end.
lp-prove-fails: $(LP_SRC)/patched $(LP_REFERENCE_SRC)/patched
	rm -rf $(LP_LATE_DIR)
	mkdir -p $(LP_LATE_DIR)/src
	cp -r $(LP_SRC)/rtl $(LP_LATE_DIR)/src/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_LATE_DIR)/src < tests/faults/lp_sum_gate_late.patch
	$(MAKE) --no-print-directory BUILD_DIR=$(LP_LATE_DIR) RTL_FILES="$(LP_LATE_RTL_FILES)" synth
	status=0; $(call prove_against,$(LP_LATE_DIR)/proof,$(LP_REFERENCE_RTL_FILES),$(LP_LATE_DIR)/synth/$(DESIGN).v,$(LP_LATE_DIR)/synth/stages) || status=$$?; \
	  test $$status -eq 1
