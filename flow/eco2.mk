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
	@grep -h '^eco2 route:\|Number of violations' $(@D)/scratch.log | tail -2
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
