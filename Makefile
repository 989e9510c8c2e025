# oshun-cpd build: synthesis, layout stages and their checks

SHELL := bash
THREADS := 4
BUILD_DIR ?= build
RTL_FILES ?= rtl/oshun_pkg.sv $(filter-out rtl/oshun_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/oshun_cpd.sdc
LEVEL_SETTINGS ?=
LEVEL_SCRIPTS ?=
PIN_PLAN ?= flow/pin_plan.txt
PIN_PLAN_LEVEL ?=
SIGNOFF_CONFIG ?= signoff/oshun_cpd.toml
DESIGN := oshun_cpd
FOLD_MACRO := RM_IHPSG13_1P_256x48_c2_bm_bist

export THREADS BUILD_DIR RTL_FILES SDC_FILE LEVEL_SETTINGS

include tools/tools.mk

OPENROAD := openroad -exit -no_splash -threads $(THREADS)

SYNTH := $(BUILD_DIR)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD_DIR)/floorplan/$(DESIGN).odb
SCAN := $(BUILD_DIR)/scan/$(DESIGN).odb
PDN := $(BUILD_DIR)/pdn/$(DESIGN).odb
PLACE := $(BUILD_DIR)/place/$(DESIGN).odb
CTS := $(BUILD_DIR)/cts/$(DESIGN).odb
REPAIR := $(BUILD_DIR)/repair/$(DESIGN).odb
GRT := $(BUILD_DIR)/grt/$(DESIGN).odb
ROUTE := $(BUILD_DIR)/route/$(DESIGN).odb
FINAL := $(BUILD_DIR)/final/$(DESIGN).odb
GDS := $(BUILD_DIR)/final/$(DESIGN).gds
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
COMB_MACRO := RM_IHPSG13_1P_256x32_c2_bm_bist
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef,$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef,$(KIT_DIR)/sg13g2_sram/lef/$(FOLD_MACRO).lef,$(KIT_DIR)/sg13g2_sram/lef/$(COMB_MACRO).lef
CELL_LAYOUTS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(KIT_DIR)/sg13g2_sram/gds/$(FOLD_MACRO).gds,$(KIT_DIR)/sg13g2_sram/gds/$(COMB_MACRO).gds
LAYOUT_SCRIPTS := flow/settings.tcl $(LEVEL_SETTINGS) $(LEVEL_SCRIPTS) flow/design.tcl $(SDC_FILE) $(LAYOUT_HOOK)

.DELETE_ON_ERROR:

# Stages follow the content of their inputs, not their dates, since every
# checkout gives the files new dates. $(call inputs,NAME,FILES) names a file
# that holds the hashes of FILES and the thread count, and is rewritten only
# when they change. Built files ahead of a stage still count by date.
STAMPS := $(BUILD_DIR)/stamps
inputs = $(STAMPS)/$(1).sha $(eval STAMP_FILES_$(1) := $(2))

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "threads $(THREADS)"; sha256sum $(STAMP_FILES_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan scan pdn place cts repair grt route final gds power early ci-flow check-floorplan check-floorplan-fails picture picture-units picture-final

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
scan: $(SCAN)
pdn: $(PDN)
place: $(PLACE)
cts: $(CTS)
repair: $(REPAIR)
grt: $(GRT)
route: $(ROUTE)
final: $(FINAL)
gds: $(GDS)

# Synthesis
$(SYNTH): $(call inputs,synth,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk)
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) $(call synthesize,$(@D)/synth.log) || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h '^cells\|^registers\|^area\|^worst' $(@D)/results.rpt

# Layout stages, each from the database of the one before
$(FLOORPLAN): $(SYNTH) $(call inputs,floorplan,flow/floorplan.tcl $(PIN_PLAN) $(LAYOUT_SCRIPTS) tools/tools.mk)
	mkdir -p $(@D)
	$(call layout,flow/floorplan.tcl,$(@D)/floorplan.log) || (tail -20 $(@D)/floorplan.log; exit 1)
	@cat $(@D)/floorplan.rpt

$(SCAN): $(FLOORPLAN) $(call inputs,scan,flow/scan.tcl $(LAYOUT_SCRIPTS) tools/tools.mk)
	mkdir -p $(@D)
	$(call layout,flow/scan.tcl,$(@D)/scan.log) || (tail -20 $(@D)/scan.log; exit 1)
	@cat $(@D)/chains.rpt

$(PDN): $(SCAN) $(call inputs,pdn,flow/pdn.tcl $(LAYOUT_SCRIPTS) tools/tools.mk)
	mkdir -p $(@D)
	$(call layout,flow/pdn.tcl,$(@D)/pdn.log) || (tail -20 $(@D)/pdn.log; exit 1)

$(PLACE): $(PDN) $(call inputs,place,flow/place.tcl flow/fanout_tree.tcl flow/spares.tcl $(LAYOUT_SCRIPTS) tools/tools.mk)
	mkdir -p $(@D)
	$(call layout,flow/place.tcl,$(@D)/place.log) || (tail -20 $(@D)/place.log; exit 1)
	@cat $(@D)/timing.rpt

$(CTS): $(PLACE) $(call inputs,cts,flow/cts.tcl $(LAYOUT_SCRIPTS) tools/tools.mk)
	mkdir -p $(@D)
	$(call layout,flow/cts.tcl,$(@D)/cts.log) || (tail -20 $(@D)/cts.log; exit 1)
	@cat $(@D)/clock.rpt

$(REPAIR): $(CTS) $(call inputs,repair,flow/repair.tcl $(LAYOUT_SCRIPTS) tools/tools.mk)
	mkdir -p $(@D)
	$(call layout,flow/repair.tcl,$(@D)/repair.log) || (tail -20 $(@D)/repair.log; exit 1)
	@cat $(@D)/timing.rpt

$(GRT): $(REPAIR) $(call inputs,grt,flow/grt.tcl $(LAYOUT_SCRIPTS) tools/tools.mk)
	mkdir -p $(@D)
	$(call layout,flow/grt.tcl,$(@D)/grt.log) || (tail -20 $(@D)/grt.log; exit 1)
	@cat $(@D)/timing.rpt

$(ROUTE): $(GRT) $(call inputs,route,flow/route.tcl $(LAYOUT_SCRIPTS) tools/tools.mk)
	mkdir -p $(@D)
	$(call layout,flow/route.tcl,$(@D)/route.log) || (tail -20 $(@D)/route.log; exit 1)
	@grep -h 'violations' $(@D)/route.log | tail -1

$(FINAL): $(ROUTE) $(call inputs,final,flow/final.tcl $(LAYOUT_SCRIPTS) tools/tools.mk)
	mkdir -p $(@D)
	$(call layout,flow/final.tcl,$(@D)/final.log) || (tail -20 $(@D)/final.log; exit 1)
	@cat $(@D)/timing.rpt $(@D)/clock.rpt

# GDS: the routed DEF with the kit's layouts, then density fill. A metal-only
# ECO redraws the fill of FILL_LAYERS alone and takes the rest from
# FILL_FROM.
FILL_OPTIONS = $(if $(FILL_LAYERS),-rd layers=$(FILL_LAYERS) -rd fill_from=$(FILL_FROM))
$(GDS): $(FINAL) $(call inputs,gds,flow/gds.py flow/density_fill.py $(FILL_FROM))
	klayout -b -r flow/gds.py -rd design=$(@D)/$(DESIGN).def -rd lefs=$(LEF_FILES) -rd layouts=$(CELL_LAYOUTS) \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd out=$(@D)/$(DESIGN).unfilled.gds > $(@D)/gds.log 2>&1 || (tail $(@D)/gds.log; exit 1)
	klayout -b -r flow/density_fill.py -rd source=$(@D)/$(DESIGN).unfilled.gds -rd out=$@ $(FILL_OPTIONS) > $(@D)/density_fill.log 2>&1 \
	  || (tail $(@D)/density_fill.log; exit 1)
	@grep -h '^density' $(@D)/density_fill.log

# Checks
# The flow checks fail on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply.
$(BUILD_DIR)/place/checks.rpt: $(PLACE) $(call inputs,checks,flow/checks.tcl $(LAYOUT_SCRIPTS))
	$(call layout,flow/checks.tcl,$(BUILD_DIR)/place/checks.log) || (cat $@; exit 1)
	@cat $@

ci-flow: $(BUILD_DIR)/place/checks.rpt

early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place/$(DESIGN).def

check-floorplan: $(PLACE)
	tclsh flow/pin_plan.tcl $(BUILD_DIR)/place/pin_plan.txt $(PIN_PLAN_LEVEL)
	cmp $(PIN_PLAN) $(BUILD_DIR)/place/pin_plan.txt || (echo "$(PIN_PLAN) is not what flow/pin_plan.tcl writes"; exit 1)
	DEF=$(BUILD_DIR)/place/$(DESIGN).def FLOORPLAN_DEF=$(BUILD_DIR)/floorplan/$(DESIGN).def $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD_DIR)/place/check_floorplan.log | grep -E '^(PASS|FAIL|OPEN|INFO)|targets missed'; exit $${PIPESTATUS[0]}

# The check must fail on a layout with one fold bank flipped upside down,
# on one whose die is a row taller than the level's outline, and on one with
# a sample pin a track off its planned centre. A level with settings of its
# own must also fail on a die of the frozen outline.
check-floorplan-fails: $(PLACE)
	awk '!done && /$(FOLD_MACRO) .* N ;$$/ { sub(/ N ;$$/, " FS ;"); done = 1 } { print }' \
	  $(BUILD_DIR)/place/$(DESIGN).def > $(BUILD_DIR)/place/flipped.def
	! DEF=$(BUILD_DIR)/place/flipped.def FLOORPLAN_DEF=$(BUILD_DIR)/floorplan/$(DESIGN).def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/place/flipped.log 2>&1
	grep '^FAIL macros/orient' $(BUILD_DIR)/place/flipped.log
	awk '/^DIEAREA/ { $$8 = $$8 + 3780 } { print }' $(BUILD_DIR)/place/$(DESIGN).def > $(BUILD_DIR)/place/taller.def
	! DEF=$(BUILD_DIR)/place/taller.def FLOORPLAN_DEF=$(BUILD_DIR)/floorplan/$(DESIGN).def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/place/taller.log 2>&1
	grep '^FAIL outline/die' $(BUILD_DIR)/place/taller.log
	awk '/^ *- s_axis_tdata\[5\] / { moving = 1 } moving && /FIXED/ { $$5 = $$5 + 420; moving = 0 } { print }' \
	  $(BUILD_DIR)/place/$(DESIGN).def > $(BUILD_DIR)/place/pin_moved.def
	! cmp -s $(BUILD_DIR)/place/$(DESIGN).def $(BUILD_DIR)/place/pin_moved.def
	! DEF=$(BUILD_DIR)/place/pin_moved.def FLOORPLAN_DEF=$(BUILD_DIR)/floorplan/$(DESIGN).def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/place/pin_moved.log 2>&1
	grep '^FAIL pins/plan: 1 pins off the plan $(PIN_PLAN) ' $(BUILD_DIR)/place/pin_moved.log
	if [ -n "$(LEVEL_SETTINGS)" ]; then \
	  awk '/^DIEAREA/ { $$7 = 1654560; $$8 = 1379700 } { print }' $(BUILD_DIR)/place/$(DESIGN).def > $(BUILD_DIR)/place/frozen_outline.def && \
	  ! DEF=$(BUILD_DIR)/place/frozen_outline.def FLOORPLAN_DEF=$(BUILD_DIR)/floorplan/$(DESIGN).def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/place/frozen_outline.log 2>&1 && \
	  grep '^FAIL outline/die' $(BUILD_DIR)/place/frozen_outline.log; \
	fi

# Pictures of the placed and the routed layout
picture: $(PLACE)
	DEF=$(BUILD_DIR)/place/$(DESIGN).def PNG=$(BUILD_DIR)/place/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1

picture-units: $(PLACE)
	DEF=$(BUILD_DIR)/place/$(DESIGN).def PNG=$(BUILD_DIR)/place/units.png UNITS=1 WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui flow/picture.tcl > $(BUILD_DIR)/place/picture_units.log 2>&1

picture-final: $(FINAL)
	DEF=$(BUILD_DIR)/final/$(DESIGN).def PNG=$(BUILD_DIR)/final/$(DESIGN).png WIRES=1 WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui flow/picture.tcl > $(BUILD_DIR)/final/picture.log 2>&1

# Congestion map of the global route: overflow by tile after the router's
# first round of rerouting, which shows where the first routes crowd
.PHONY: congestion
congestion: $(GRT) $(call inputs,congestion,flow/congestion.tcl flow/congestion_map.py $(LAYOUT_SCRIPTS))
	rm -f $(BUILD_DIR)/grt/overflow*.rpt
	$(call layout,flow/congestion.tcl,$(BUILD_DIR)/grt/congestion.log) || (tail -20 $(BUILD_DIR)/grt/congestion.log; exit 1)
	python3 flow/congestion_map.py $(BUILD_DIR)/grt/overflow-1.rpt \
	  --die "$$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(BUILD_DIR)/grt/$(DESIGN).def)" | tee $(BUILD_DIR)/grt/congestion_map.txt

# Static IR drop and the feed points for sign-off
$(BUILD_DIR)/power/sources.toml: $(FINAL) $(call inputs,power,flow/power.tcl $(LAYOUT_SCRIPTS))
	mkdir -p $(@D)
	$(call layout,flow/power.tcl,$(@D)/power.log) || (tail -20 $(@D)/power.log; exit 1)
	@grep -h 'Net  \|Percentage drop' $(@D)/power.log

power: $(BUILD_DIR)/power/sources.toml

include scripts/checks.mk
include flow/views.mk
include flow/eco.mk
include flow/compact.mk
include flow/eco2.mk
include flow/masks.mk
include flow/commit_reset.mk
include flow/lp.mk
include flow/activity.mk
include flow/fast.mk
include flow/power_estimate.mk

# Continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# Whole sign-off from a clean checkout: the layout to GDS, the views, the
# sign-off command, and the project's own checks on the routed design, for
# the frozen 1.1 level, then for the ECO on it (flow/eco.mk), then for
# revision B of the compact derivative (flow/compact.mk) and the metal-only
# ECO on it (flow/eco2.mk), then for the low-power derivative (flow/lp.mk)
# and its 160 MHz speed grade (flow/fast.mk).
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
.PHONY: signoff
signoff: $(GDS) $(BUILD_DIR)/power/sources.toml views
	cmp -s <(tail -n +3 signoff/power_sources.toml) $(BUILD_DIR)/power/sources.toml || (echo "signoff/power_sources.toml differs from the power stage's feed points"; exit 1)
	set -o pipefail; signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_ARGS) | tee $(BUILD_DIR)/signoff.log
	$(MAKE) check-floorplan equiv scan-shift xcheck xcheck-test-mode integration-check CHECK_STAGE=final
	grep -q '^both .*(met).*(met)$$' $(BUILD_DIR)/final/clock.rpt || (cat $(BUILD_DIR)/final/clock.rpt; exit 1)
	$(MAKE) eco-signoff
	$(MAKE) compact-signoff
	$(MAKE) eco2-signoff
	$(MAKE) lp-signoff
	$(MAKE) fast-signoff
