# ECO 1: the clip flag, as a patch on the frozen 1.1 sources and a scripted
# change of the routed 1.1 database

ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_RTL_FILES = $(ECO_SRC)/rtl/oshun_pkg.sv $(filter-out $(ECO_SRC)/rtl/oshun_pkg.sv,$(addprefix $(ECO_SRC)/,$(filter rtl/%,$(RTL_FILES))))
ECO_SYNTH := $(ECO_DIR)/synth/$(DESIGN).v

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH)

# Patched copy of the RTL, bench, model and cases; the frozen files stay as
# they are
$(ECO_SRC)/patched: $(call inputs,eco_src,$(ECO_PATCHES) $(RTL_FILES) tb/oshun_tb.sv $(wildcard model/*.py) $(wildcard tests/cases/*))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Hashes of the patched RTL, rewritten only when it changes, so that a new
# bench or model patch does not start a new synthesis
$(ECO_DIR)/rtl.sha: $(ECO_SRC)/patched
	sha256sum $(ECO_RTL_FILES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the patched RTL with the frozen settings
$(ECO_SYNTH): $(ECO_DIR)/rtl.sha $(call inputs,eco_synth,$(SDC_FILE) tools/synth.tcl tools/tools.mk)
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$(ECO_RTL_FILES)" $(call synthesize,$(@D)/synth.log) || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h '^cells\|^registers\|^area\|^worst' $(@D)/results.rpt

ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_PATCH := $(ECO_DIR)/patch/patch.tcl
ECO_EDIT := $(ECO_DIR)/edit/$(DESIGN).odb
ECO_ROUTE := $(ECO_DIR)/route/$(DESIGN).odb
ECO_FINAL := $(ECO_DIR)/final/$(DESIGN).odb
ECO_GDS := $(ECO_DIR)/final/$(DESIGN).gds
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_SCRIPTS := flow/eco_settings.tcl $(LAYOUT_SCRIPTS) tools/tools.mk
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_NETLIST := $(ECO_CHECKS_DIR)/final.v

.PHONY: eco-patch eco-edit eco-route eco-final eco-gds eco-views eco-power eco-scan-shift eco-xcheck \
  eco-check-floorplan eco-early eco-signoff eco-pictures eco-views-compare eco-checks

eco-patch: $(ECO_PATCH)
eco-edit: $(ECO_EDIT)
eco-route: $(ECO_ROUTE)
eco-final: $(ECO_FINAL)
eco-gds: $(ECO_GDS)

# The patch: changed registers and their cones, against the routed netlist
$(ECO_PATCH): $(ECO_SYNTH) $(SYNTH) $(FINAL) $(call inputs,eco_patch,flow/eco_patch.py)
	mkdir -p $(@D)
	python3 flow/eco_patch.py --liberty $(ECO_LIBERTY) --frozen $(SYNTH) --new $(ECO_SYNTH) \
	  --routed $(BUILD_DIR)/final/$(DESIGN).v --out $@ > $(@D)/patch.log || (tail -20 $(@D)/patch.log; exit 1)
	@head -8 $(@D)/patch.log

# The patch in the routed frozen database, placed, clocked, stitched and
# globally routed
$(ECO_EDIT): $(ECO_PATCH) $(FINAL) $(call inputs,eco_edit,flow/eco_edit.tcl $(ECO_SCRIPTS))
	mkdir -p $(@D)
	ECO_START=$(FINAL) ECO_PATCH=$(ECO_PATCH) BUILD_DIR=$(ECO_DIR) \
	  $(call layout,flow/eco_edit.tcl,$(@D)/edit.log) || (tail -20 $(@D)/edit.log; exit 1)
	@grep -h '^eco:' $(@D)/edit.log
	@cat $(@D)/chains.rpt $(@D)/timing.rpt

$(ECO_ROUTE): $(ECO_EDIT) $(call inputs,eco_route,flow/eco_route.tcl $(ECO_SCRIPTS))
	mkdir -p $(@D)
	BUILD_DIR=$(ECO_DIR) $(call layout,flow/eco_route.tcl,$(@D)/route.log) || (tail -20 $(@D)/route.log; exit 1)
	@grep -h 'Number of violations' $(@D)/route.log | tail -1

# From here the frozen flow's own final, GDS, views and power steps run on
# the ECO database.
$(ECO_FINAL): $(ECO_ROUTE) $(call inputs,eco_final,flow/final.tcl $(ECO_SCRIPTS))
	mkdir -p $(@D)
	BUILD_DIR=$(ECO_DIR) $(call layout,flow/final.tcl,$(@D)/final.log) || (tail -20 $(@D)/final.log; exit 1)
	@cat $(@D)/timing.rpt $(@D)/clock.rpt

$(ECO_GDS): $(ECO_FINAL) $(call inputs,eco_gds,flow/gds.py flow/density_fill.py)
	klayout -b -r flow/gds.py -rd design=$(@D)/$(DESIGN).def -rd lefs=$(LEF_FILES) -rd layouts=$(CELL_LAYOUTS) \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd out=$(@D)/$(DESIGN).unfilled.gds > $(@D)/gds.log 2>&1 || (tail $(@D)/gds.log; exit 1)
	klayout -b -r flow/density_fill.py -rd source=$(@D)/$(DESIGN).unfilled.gds -rd out=$@ > $(@D)/density_fill.log 2>&1 \
	  || (tail $(@D)/density_fill.log; exit 1)
	@grep -h '^density' $(@D)/density_fill.log

ECO_VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(DESIGN)_$(corner).lib $(ECO_VIEWS_DIR)/$(DESIGN)_$(corner).spef)
ECO_VIEW_LAYOUT := $(ECO_VIEWS_DIR)/$(DESIGN).lef $(ECO_VIEWS_DIR)/$(DESIGN).v $(ECO_VIEWS_DIR)/$(DESIGN)_power.v \
  $(ECO_VIEWS_DIR)/$(DESIGN)_pins.rst $(ECO_VIEWS_DIR)/$(DESIGN)_chip.sdc

eco-views: $(ECO_VIEWS_DIR)/$(DESIGN).gds $(ECO_VIEW_TIMING) $(ECO_VIEW_LAYOUT)

$(ECO_VIEWS_DIR)/$(DESIGN).gds: $(ECO_GDS)
	mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/$(DESIGN)_%.lib $(ECO_VIEWS_DIR)/$(DESIGN)_%.spef $(ECO_VIEWS_DIR)/insertion_%.tcl: $(ECO_FINAL) $(call inputs,eco_views_timing,flow/views_timing.tcl $(ECO_SCRIPTS))
	mkdir -p $(ECO_VIEWS_DIR)
	BUILD_DIR=$(ECO_DIR) VIEW_CORNER=$* VIEWS_DIR=$(ECO_VIEWS_DIR) $(call layout,flow/views_timing.tcl,$(ECO_VIEWS_DIR)/timing_$*.log) \
	  || (tail -20 $(ECO_VIEWS_DIR)/timing_$*.log; exit 1)

$(ECO_VIEW_LAYOUT) &: $(ECO_FINAL) $(call inputs,eco_views,flow/views.tcl $(ECO_SCRIPTS)) $(VIEW_CORNERS:%=$(ECO_VIEWS_DIR)/insertion_%.tcl)
	mkdir -p $(ECO_VIEWS_DIR)
	BUILD_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) $(call layout,flow/views.tcl,$(ECO_VIEWS_DIR)/views.log) \
	  || (tail -20 $(ECO_VIEWS_DIR)/views.log; exit 1)
	@grep -h '^abstract' $(ECO_VIEWS_DIR)/views.log

# Liberty model of the ECO views against the ECO layout's own port timing
$(ECO_DIR)/compare/ports_%.tsv: $(ECO_FINAL) $(ECO_VIEWS_DIR)/$(DESIGN)_%.spef $(call inputs,eco_views_compare,flow/views_compare.tcl $(ECO_SCRIPTS))
	mkdir -p $(@D)
	BUILD_DIR=$(ECO_DIR) SIGNOFF_MODE=func VIEW_CORNER=$* VIEWS_DIR=$(ECO_VIEWS_DIR) COMPARE_DIR=$(@D) \
	  $(call layout,flow/views_compare.tcl,$(@D)/compare_$*.log) || (tail -20 $(@D)/compare_$*.log; exit 1)

$(ECO_DIR)/compare.rst: $(VIEW_CORNERS:%=$(ECO_DIR)/compare/ports_%.tsv) $(ECO_VIEW_TIMING) $(call inputs,eco_compare_table,flow/views_compare.py)
	python3 flow/views_compare.py $(ECO_DIR)/compare $(ECO_VIEWS_DIR) $(DESIGN) $@
	@tail -1 $@

eco-views-compare: $(ECO_DIR)/compare.rst

$(ECO_DIR)/power/sources.toml: $(ECO_FINAL) $(call inputs,eco_power,flow/power.tcl $(ECO_SCRIPTS))
	mkdir -p $(@D)
	BUILD_DIR=$(ECO_DIR) $(call layout,flow/power.tcl,$(@D)/power.log) || (tail -20 $(@D)/power.log; exit 1)
	@grep -h 'Net  \|Percentage drop' $(@D)/power.log

eco-power: $(ECO_DIR)/power/sources.toml

# Pictures of the ECO layout: the routed macro, and the cells that the ECO
# added over the placement
eco-pictures: $(ECO_FINAL)
	DEF=$(ECO_DIR)/final/$(DESIGN).def PNG=$(ECO_DIR)/final/$(DESIGN).png WIRES=1 WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui flow/picture.tcl > $(ECO_DIR)/final/picture.log 2>&1
	DEF=$(ECO_DIR)/final/$(DESIGN).def PNG=$(ECO_DIR)/final/added_cells.png HIGHLIGHT=$(ECO_DIR)/edit/added.txt WIDTH=640 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/picture.tcl > $(ECO_DIR)/final/picture_added.log 2>&1

# Own checks on the ECO layout and the patched RTL
$(ECO_NETLIST): $(ECO_FINAL) $(call inputs,eco_netlist,scripts/write_netlist.tcl)
	mkdir -p $(ECO_CHECKS_DIR)
	BUILD_DIR=$(ECO_DIR) STAGE=final $(call layout,scripts/write_netlist.tcl,$(ECO_CHECKS_DIR)/netlist.log) \
	  || (tail -20 $(ECO_CHECKS_DIR)/netlist.log; exit 1)

eco-scan-shift: $(ECO_NETLIST) scripts/scan_shift.sh tb/scan/scan_shift_tb.sv
	scripts/scan_shift.sh $(ECO_NETLIST) $(ECO_DIR)/edit/chains.rpt $(ECO_CHECKS_DIR)/scan_shift.f
	$(call simulate,scan_shift_tb,$(ECO_CHECKS_DIR)/scan_shift.f,$(ECO_CHECKS_DIR)/scan_shift.log) || (tail -20 $(ECO_CHECKS_DIR)/scan_shift.log; exit 1)
	grep '^chain\|^SCAN SHIFT' $(ECO_CHECKS_DIR)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(ECO_CHECKS_DIR)/scan_shift.log

eco-xcheck: $(ECO_SRC)/patched scripts/xcheck.f tb/xcheck/xcheck_tb.sv
	mkdir -p $(ECO_CHECKS_DIR)
	$(call simulate,xcheck_tb,scripts/xcheck.f,$(ECO_CHECKS_DIR)/xcheck.log,$(ECO_RTL_FILES)) || (tail -20 $(ECO_CHECKS_DIR)/xcheck.log; exit 1)
	grep '^XCHECK\|cycles after reset' $(ECO_CHECKS_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(ECO_CHECKS_DIR)/xcheck.log

eco-check-floorplan: $(ECO_FINAL)
	mkdir -p $(ECO_CHECKS_DIR)
	DEF=$(ECO_DIR)/final/$(DESIGN).def FLOORPLAN_DEF=$(BUILD_DIR)/floorplan/$(DESIGN).def $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO_CHECKS_DIR)/check_floorplan.log | grep -E '^(PASS|FAIL|OPEN|INFO)|targets missed'; exit $${PIPESTATUS[0]}

# Constraints of the ECO level on its synthesized netlist, for CI
eco-early: $(ECO_SYNTH)
	signoff run signoff/oshun_cpd_eco1.toml --early $(ECO_SYNTH)

# Sign-off of the ECO level and its own checks
eco-signoff: $(ECO_GDS) $(ECO_DIR)/power/sources.toml eco-views
	cmp -s <(tail -n +3 signoff/power_sources.toml) $(ECO_DIR)/power/sources.toml || (echo "signoff/power_sources.toml differs from the ECO power stage's feed points"; exit 1)
	set -o pipefail; signoff run signoff/oshun_cpd_eco1.toml -j 8 $(SIGNOFF_ARGS) | tee $(ECO_DIR)/signoff.log
	$(MAKE) eco-checks

# Own checks of the ECO level: its frozen exceptions as committed, floorplan
# and scan targets, scan shift, four-state reset check, the integration
# check on the committed views, and the clock targets
eco-checks: $(ECO_EDIT)
	cmp signoff/oshun_cpd_eco1_frozen.toml $(ECO_DIR)/edit/frozen_except.toml \
	  || (echo "signoff/oshun_cpd_eco1_frozen.toml differs from what the edit stage wrote"; exit 1)
	$(MAKE) eco-check-floorplan eco-scan-shift eco-xcheck integration-check
	grep -q '^both .*(met).*(met)$$' $(ECO_DIR)/final/clock.rpt || (cat $(ECO_DIR)/final/clock.rpt; exit 1)
