# oshun-cpd build: synthesis, layout stages and their checks

SHELL := bash
THREADS := 4
BUILD_DIR ?= build
RTL_FILES ?= rtl/oshun_pkg.sv $(filter-out rtl/oshun_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/oshun_cpd.sdc
DESIGN := oshun_cpd
FOLD_MACRO := RM_IHPSG13_1P_256x48_c2_bm_bist

export THREADS BUILD_DIR RTL_FILES SDC_FILE

include tools/tools.mk

OPENROAD := openroad -exit -no_splash -threads $(THREADS)

SYNTH := $(BUILD_DIR)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD_DIR)/floorplan/$(DESIGN).odb
SCAN := $(BUILD_DIR)/scan/$(DESIGN).odb
PDN := $(BUILD_DIR)/pdn/$(DESIGN).odb
PLACE := $(BUILD_DIR)/place/$(DESIGN).odb
CTS_TRIAL := $(BUILD_DIR)/cts_trial/$(DESIGN).odb
LAYOUT_SCRIPTS := flow/settings.tcl flow/design.tcl $(SDC_FILE)

.DELETE_ON_ERROR:

.PHONY: synth floorplan scan pdn place cts_trial early ci-flow check-floorplan check-floorplan-fails picture

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
scan: $(SCAN)
pdn: $(PDN)
place: $(PLACE)
cts_trial: $(CTS_TRIAL)

# Synthesis
$(SYNTH): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) $(call synthesize,$(@D)/synth.log) || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h '^cells\|^registers\|^area\|^worst' $(@D)/results.rpt

# Layout stages, each from the database of the one before
$(FLOORPLAN): $(SYNTH) flow/floorplan.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	$(call layout,flow/floorplan.tcl,$(@D)/floorplan.log) || (tail -20 $(@D)/floorplan.log; exit 1)
	@cat $(@D)/floorplan.rpt

$(SCAN): $(FLOORPLAN) flow/scan.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	$(call layout,flow/scan.tcl,$(@D)/scan.log) || (tail -20 $(@D)/scan.log; exit 1)
	@cat $(@D)/chains.rpt

$(PDN): $(SCAN) flow/pdn.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	$(call layout,flow/pdn.tcl,$(@D)/pdn.log) || (tail -20 $(@D)/pdn.log; exit 1)

$(PLACE): $(PDN) flow/place.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	$(call layout,flow/place.tcl,$(@D)/place.log) || (tail -20 $(@D)/place.log; exit 1)
	@cat $(@D)/timing.rpt

$(CTS_TRIAL): $(PLACE) flow/cts_trial.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	$(call layout,flow/cts_trial.tcl,$(@D)/cts_trial.log) || (tail -20 $(@D)/cts_trial.log; exit 1)
	@cat $(@D)/clock.rpt

# Checks
# The flow checks fail on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply.
$(BUILD_DIR)/place/checks.rpt: $(PLACE) flow/checks.tcl
	$(call layout,flow/checks.tcl,$(BUILD_DIR)/place/checks.log) || (cat $@; exit 1)
	@cat $@

ci-flow: $(BUILD_DIR)/place/checks.rpt

early: $(PLACE)
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place/$(DESIGN).def

check-floorplan: $(PLACE)
	DEF=$(BUILD_DIR)/place/$(DESIGN).def FLOORPLAN_DEF=$(BUILD_DIR)/floorplan/$(DESIGN).def $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD_DIR)/place/check_floorplan.log | grep -E '^(PASS|FAIL)|targets missed'; exit $${PIPESTATUS[0]}

# The check must fail on a layout with one fold bank flipped upside down.
check-floorplan-fails: $(PLACE)
	awk '!done && /$(FOLD_MACRO) .* N ;$$/ { sub(/ N ;$$/, " FS ;"); done = 1 } { print }' \
	  $(BUILD_DIR)/place/$(DESIGN).def > $(BUILD_DIR)/place/flipped.def
	! DEF=$(BUILD_DIR)/place/flipped.def FLOORPLAN_DEF=$(BUILD_DIR)/floorplan/$(DESIGN).def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/place/flipped.log 2>&1
	grep '^FAIL macros/orient' $(BUILD_DIR)/place/flipped.log

# Picture of the placed layout
picture: $(PLACE)
	DEF=$(BUILD_DIR)/place/$(DESIGN).def PNG=$(BUILD_DIR)/place/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1
