# Hand-off views of the final layout, and the integration check on the committed ones

VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow fast
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_LAYOUT := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_power.v \
  $(VIEWS_DIR)/$(DESIGN)_pins.rst $(VIEWS_DIR)/$(DESIGN)_chip.sdc
COMPARE_DIR := $(BUILD_DIR)/compare
INTEGRATION_DIR := $(BUILD_DIR)/integration
COMMITTED_VIEWS ?= views
INTEGRATION_VIEWS := $(COMMITTED_VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(COMMITTED_VIEWS)/$(DESIGN)_$(corner).lib)
INTEGRATION_CHECK := scripts/integration_check.tcl scripts/integration_chip.v
INTEGRATION_PERIOD ?= 7.518

.PHONY: views views-compare integration-check integration-check-fails

views: $(VIEWS_DIR)/$(DESIGN).gds $(VIEW_TIMING) $(VIEW_LAYOUT)

$(VIEWS_DIR)/$(DESIGN).gds: $(GDS)
	mkdir -p $(@D)
	cp $< $@

# Parasitics, Liberty model and clock insertion, one corner a session
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_DIR)/insertion_%.tcl: $(FINAL) $(call inputs,views_timing,flow/views_timing.tcl $(LAYOUT_SCRIPTS) tools/tools.mk)
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(call layout,flow/views_timing.tcl,$(VIEWS_DIR)/timing_$*.log) \
	  || (tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1)

# Abstract, netlists, pin list and chip constraints
$(VIEW_LAYOUT) &: $(FINAL) $(call inputs,views,flow/views.tcl $(LAYOUT_SCRIPTS) tools/tools.mk) $(VIEW_CORNERS:%=$(VIEWS_DIR)/insertion_%.tcl)
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) $(call layout,flow/views.tcl,$(VIEWS_DIR)/views.log) || (tail -20 $(VIEWS_DIR)/views.log; exit 1)
	@grep -h '^abstract' $(VIEWS_DIR)/views.log

# Liberty model against the layout's own port timing in the functional mode
$(COMPARE_DIR)/ports_%.tsv: $(FINAL) $(VIEWS_DIR)/$(DESIGN)_%.spef $(call inputs,views_compare,flow/views_compare.tcl $(LAYOUT_SCRIPTS) tools/tools.mk)
	mkdir -p $(@D)
	SIGNOFF_MODE=func VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) COMPARE_DIR=$(@D) \
	  $(call layout,flow/views_compare.tcl,$(@D)/compare_$*.log) || (tail -20 $(@D)/compare_$*.log; exit 1)

$(BUILD_DIR)/compare.rst: $(VIEW_CORNERS:%=$(COMPARE_DIR)/ports_%.tsv) $(VIEW_TIMING) $(call inputs,compare_table,flow/views_compare.py)
	python3 flow/views_compare.py $(COMPARE_DIR) $(VIEWS_DIR) $(DESIGN) $@
	@tail -1 $@

views-compare: $(BUILD_DIR)/compare.rst

# Integration check on the committed views, one corner a session
integration-check: $(INTEGRATION_VIEWS) $(INTEGRATION_CHECK)
	mkdir -p $(INTEGRATION_DIR)
	for corner in $(VIEW_CORNERS); do \
	  route=$$(test $$corner = slow && echo 1); \
	  CHECK_CORNER=$$corner CHECK_ROUTE=$$route CHECK_DIR=$(INTEGRATION_DIR) CHECK_VIEWS=$(COMMITTED_VIEWS) CHECK_PERIOD=$(INTEGRATION_PERIOD) \
	    $(call layout,scripts/integration_check.tcl,$(INTEGRATION_DIR)/$$corner.log); \
	  status=$$?; grep -h '^PASS\|^FAIL\|^INFO\|^INTEGRATION\|rror' $(INTEGRATION_DIR)/$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# The check must fail on an abstract with one sample pin moved off the west
# edge, on one that obstructs every layer over the whole outline as release
# 1.0 did, and on a model without the setup arc of that pin.
integration-check-fails: $(INTEGRATION_VIEWS) $(INTEGRATION_CHECK)
	mkdir -p $(INTEGRATION_DIR)
	awk '/PIN s_axis_tvalid$$/ { moving = 1 } moving && $$1 == "RECT" { $$2 += 20; $$4 += 20; moving = 0 } { print }' \
	  $(COMMITTED_VIEWS)/$(DESIGN).lef > $(INTEGRATION_DIR)/pin_moved.lef
	! cmp -s $(COMMITTED_VIEWS)/$(DESIGN).lef $(INTEGRATION_DIR)/pin_moved.lef
	! CHECK_CORNER=slow CHECK_DIR=$(INTEGRATION_DIR) CHECK_VIEWS=$(COMMITTED_VIEWS) CHECK_LEF=$(INTEGRATION_DIR)/pin_moved.lef \
	  $(call layout,scripts/integration_check.tcl,$(INTEGRATION_DIR)/pin_moved.log)
	grep '^FAIL abstract: s_axis_tvalid' $(INTEGRATION_DIR)/pin_moved.log
	awk '/^  SIZE/ { outline = "0 0 " $$2 " " $$4 } /^  OBS/ { inside = 1 } /^  END$$/ { inside = 0 } \
	  inside && $$1 == "RECT" { next } { print } inside && $$1 == "LAYER" { print "     RECT  " outline " ;" }' \
	  $(COMMITTED_VIEWS)/$(DESIGN).lef > $(INTEGRATION_DIR)/whole_outline.lef
	! cmp -s $(COMMITTED_VIEWS)/$(DESIGN).lef $(INTEGRATION_DIR)/whole_outline.lef
	! CHECK_CORNER=slow CHECK_ROUTE=1 CHECK_DIR=$(INTEGRATION_DIR) CHECK_VIEWS=$(COMMITTED_VIEWS) CHECK_LEF=$(INTEGRATION_DIR)/whole_outline.lef \
	  $(call layout,scripts/integration_check.tcl,$(INTEGRATION_DIR)/whole_outline.log)
	grep '^FAIL abstract: s_axis_tvalid is obstructed on Metal3' $(INTEGRATION_DIR)/whole_outline.log
	awk '/pin\("s_axis_tvalid"\)/ { inside = 1 } \
	  inside && /^      timing\(\) \{/ { group = ""; depth = 0; collecting = 1 } \
	  collecting { group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	    if (depth == 0) { collecting = 0; if (group ~ /setup_rising/) inside = 0; else printf "%s", group }; next } \
	  { print }' $(COMMITTED_VIEWS)/$(DESIGN)_slow.lib > $(INTEGRATION_DIR)/arc_removed.lib
	! cmp -s $(COMMITTED_VIEWS)/$(DESIGN)_slow.lib $(INTEGRATION_DIR)/arc_removed.lib
	! CHECK_CORNER=slow CHECK_DIR=$(INTEGRATION_DIR) CHECK_VIEWS=$(COMMITTED_VIEWS) CHECK_LIB=$(INTEGRATION_DIR)/arc_removed.lib \
	  $(call layout,scripts/integration_check.tcl,$(INTEGRATION_DIR)/arc_removed.log)
	grep '^FAIL timing: u_return0/s_axis_tvalid' $(INTEGRATION_DIR)/arc_removed.log
