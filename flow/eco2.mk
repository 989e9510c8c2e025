# ECO 2: the fix of MR-3 on revision B of the compact derivative, as a patch
# applied after the release 1.2 patches and a metal-only change of revision
# B's routed database

ECO2_DIR := $(BUILD_DIR)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(wildcard $(addprefix eco/mr3/,rtl.patch model.patch tb.patch cases.patch))
ECO2_RTL_FILES = $(subst $(ECO_SRC)/,$(ECO2_SRC)/,$(ECO_RTL_FILES))
ECO2_SYNTH := $(ECO2_DIR)/synth/$(DESIGN).v
ECO2_SETTINGS := flow/compact_settings.tcl

.PHONY: eco2-src eco2-synth

eco2-src: $(ECO2_SRC)/patched
eco2-synth: $(ECO2_SYNTH)

# The 1.2-patched copy, patched again
$(ECO2_SRC)/patched: $(ECO_SRC)/patched $(call inputs,eco2_src,$(ECO2_PATCHES))
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

# The stages from the final one on, and synthesis, are the frozen flow's own,
# run in the ECO's build folder. Its route stage is marked as old there,
# since the frozen flow's stages ahead of it do not exist in that folder.
ECO2_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO2_DIR) RTL_FILES="$(ECO2_RTL_FILES)" \
  LEVEL_SETTINGS=$(ECO2_SETTINGS) PIN_PLAN=flow/compact_pin_plan.txt PIN_PLAN_LEVEL=compact \
  SIGNOFF_CONFIG=signoff/oshun_cpd_compact_eco2.toml COMMITTED_VIEWS=views/compact \
  CHAINS_REPORT=$(COMPACT_DIR)/place/chains.rpt FILL_LAYERS=$(ECO2_FILL_LAYERS) FILL_FROM=$(COMPACT_DIR)/final/$(DESIGN).gds \
  -o $(ECO2_ROUTE) -o $(ECO2_DIR)/scan/$(DESIGN).odb
ECO2_FILL_LAYERS := Metal1,Metal2,Metal3

# Resynthesis of the fixed RTL with the frozen settings, the reference of the
# equivalence proof
$(ECO2_SYNTH): $(ECO2_SRC)/patched
	$(ECO2_MAKE) synth

# Metal-only ECO on revision B's routed database: the edit, the route of the
# changed nets alone with the rest held, and the frozen flow's final stage
ECO2_SCRIPTS := flow/settings.tcl $(ECO2_SETTINGS) flow/design.tcl flow/eco2_settings.tcl $(SDC_FILE) $(LAYOUT_HOOK) tools/tools.mk
ECO2_START := $(COMPACT_DIR)/final/$(DESIGN).odb
ECO2_EDIT := $(ECO2_DIR)/edit/$(DESIGN).odb
ECO2_ROUTE := $(ECO2_DIR)/route/$(DESIGN).odb
ECO2_FINAL := $(ECO2_DIR)/final/$(DESIGN).odb
eco2_layout = BUILD_DIR=$(ECO2_DIR) LEVEL_SETTINGS=$(ECO2_SETTINGS) $(call layout,$(1),$(2))

.PHONY: eco2-edit eco2-route eco2-final

eco2-edit: $(ECO2_EDIT)
eco2-route: $(ECO2_ROUTE)
eco2-final: $(ECO2_FINAL)

$(ECO2_START): $(ECO_SRC)/patched
	$(COMPACT_MAKE) final gds

$(ECO2_EDIT): $(ECO2_START) $(call inputs,eco2_edit,flow/eco2_edit.tcl flow/fanout_tree.tcl $(ECO2_SCRIPTS))
	mkdir -p $(@D)
	ECO_START=$(ECO2_START) $(call eco2_layout,flow/eco2_edit.tcl,$(@D)/edit.log) || (tail -20 $(@D)/edit.log; exit 1)
	@grep -h '^eco2:' $(@D)/edit.log
	@cat $(@D)/spares_used.rpt $(@D)/timing.rpt

$(ECO2_ROUTE): $(ECO2_EDIT) $(call inputs,eco2_route,flow/eco2_route.tcl flow/eco2_splice.py flow/eco2_load.tcl $(ECO2_SCRIPTS))
	mkdir -p $(@D)
	$(call eco2_layout,flow/eco2_route.tcl,$(@D)/scratch.log) || (tail -20 $(@D)/scratch.log; exit 1)
	@grep -h '^eco2 route:' $(@D)/scratch.log
	python3 flow/eco2_splice.py $(ECO2_DIR)/edit/$(DESIGN).def $(@D)/scratch.def $(ECO2_DIR)/edit/changed_nets.txt \
	  $(@D)/$(DESIGN).spliced.def
	$(call eco2_layout,flow/eco2_load.tcl,$(@D)/load.log) || (tail -20 $(@D)/load.log; exit 1)

# The route stage is marked as old in the frozen flow's run, so the final
# database goes first whenever the route changes.
$(ECO2_FINAL): $(ECO2_ROUTE) $(ECO2_SRC)/patched
	rm -f $@
	$(ECO2_MAKE) final

# GDS, views and power of the ECO level through the frozen flow's rules, with
# the fill of the changed layers alone drawn again
eco2-gds eco2-views eco2-power: eco2-%: $(ECO2_FINAL) $(ECO2_SRC)/patched
	$(ECO2_MAKE) $*

# Hand-off views against revision B's: the abstract pin by pin, and the arcs
# of the clock pins in each corner's model within a tenth of a picosecond.
# The ECO holds the clock trees and the layers they run on, and only the
# coupling of new wires beside them may move their delay.
ECO2_COMPARE_DIR := $(ECO2_DIR)/compare_revision_b
ECO2_CLOCK_TOLERANCE := 0.0001

eco2-views-against-revision-b: eco2-views
	mkdir -p $(ECO2_COMPARE_DIR)
	$(COMPACT_MAKE) views
	python3 scripts/views_against.py $(COMPACT_DIR)/views $(ECO2_DIR)/views $(DESIGN) $(ECO2_CLOCK_TOLERANCE) \
	  | tee $(ECO2_COMPARE_DIR)/views.rpt; exit $${PIPESTATUS[0]}

# The comparison must fail on a slow model whose clock tree path is a
# picosecond longer.
eco2-views-against-revision-b-fails: eco2-views
	mkdir -p $(ECO2_COMPARE_DIR)
	awk '/min_clock_tree_path/ { shift = 1 } shift && /values\("/ { sub(/values\("0\.7/, "values(\"0.701"); shift = 0 } { print }' \
	  $(ECO2_DIR)/views/$(DESIGN)_slow.lib > $(ECO2_COMPARE_DIR)/shifted_slow.lib
	! cmp -s $(ECO2_DIR)/views/$(DESIGN)_slow.lib $(ECO2_COMPARE_DIR)/shifted_slow.lib
	! python3 scripts/views_against.py $(COMPACT_DIR)/views $(ECO2_DIR)/views $(DESIGN) $(ECO2_CLOCK_TOLERANCE) \
	  $(ECO2_COMPARE_DIR)/shifted_slow.lib > $(ECO2_COMPARE_DIR)/shifted.rpt
	cat $(ECO2_COMPARE_DIR)/shifted.rpt
	grep -q '^clock arcs slow: .*, over 0.1 ps$$' $(ECO2_COMPARE_DIR)/shifted.rpt

eco2-check-floorplan: $(ECO2_FINAL)
	mkdir -p $(ECO2_DIR)/checks
	DEF=$(ECO2_DIR)/final/$(DESIGN).def FLOORPLAN_DEF=$(COMPACT_DIR)/floorplan/$(DESIGN).def LEVEL_SETTINGS=$(ECO2_SETTINGS) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO2_DIR)/checks/check_floorplan.log | grep -E '^(PASS|FAIL|OPEN|INFO)|targets missed'; exit $${PIPESTATUS[0]}

# Sign-off of the ECO level and its own checks: floorplan and scan targets,
# equivalence with the resynthesised fixed RTL, scan shift, four-state reset
# check with test_mode low and high, the masks that changed, the views
# against revision B's, the integration check on the committed views, and the
# clock targets
.PHONY: eco2-signoff eco2-checks eco2-views-against-revision-b eco2-views-against-revision-b-fails eco2-check-floorplan
eco2-signoff: $(ECO2_SRC)/patched $(ECO2_SYNTH)
	$(MAKE) eco2-gds eco2-power eco2-views
	cmp -s <(tail -n +3 $(COMPACT_POWER_SOURCES)) $(ECO2_DIR)/power/sources.toml \
	  || (echo "$(COMPACT_POWER_SOURCES) differs from the ECO level's feed points"; exit 1)
	set -o pipefail; signoff run signoff/oshun_cpd_compact_eco2.toml -j 8 $(SIGNOFF_ARGS) | tee $(ECO2_DIR)/signoff.log
	$(MAKE) eco2-checks

eco2-checks: $(ECO2_FINAL) $(ECO2_SYNTH)
	$(MAKE) eco2-check-floorplan
	$(ECO2_MAKE) equiv scan-shift xcheck xcheck-test-mode integration-check CHECK_STAGE=final
	$(MAKE) compare-masks eco2-views-against-revision-b
	grep -q '^both .*(met).*(met)$$' $(ECO2_DIR)/final/clock.rpt || (cat $(ECO2_DIR)/final/clock.rpt; exit 1)

# Constraints of the ECO level on its resynthesised netlist, for CI
.PHONY: eco2-early
eco2-early: $(ECO2_SYNTH)
	signoff run signoff/oshun_cpd_compact_eco2.toml --early $(ECO2_SYNTH)

# Picture of the spare groups on the ECO level's layout, the spares that the
# ECO used in a colour of their own
.PHONY: eco2-spare-picture
eco2-spare-picture: $(ECO2_FINAL) $(ECO2_EDIT)
	awk '$$1 == "-" && $$2 ~ /^spare_/ { print $$2 }' $(ECO2_DIR)/final/$(DESIGN).def > $(ECO2_DIR)/final/spares.txt
	awk '{ print $$3 }' $(ECO2_DIR)/edit/spares_used.rpt > $(ECO2_DIR)/final/spares_used.txt
	DEF=$(ECO2_DIR)/final/$(DESIGN).def PNG=$(ECO2_DIR)/final/spares.png HIGHLIGHT=$(ECO2_DIR)/final/spares.txt \
	  HIGHLIGHT_MORE=$(ECO2_DIR)/final/spares_used.txt WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui flow/picture.tcl > $(ECO2_DIR)/final/picture_spares.log 2>&1
