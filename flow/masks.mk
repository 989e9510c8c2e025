# Per-layer comparison of revision B's GDS with the metal-only ECO's, and the
# comparison's own pass and fail cases on a small placement of the kit's cells

MASKS_DIR := $(BUILD_DIR)/masks
MASKS_BEFORE ?= $(COMPACT_DIR)/final/$(DESIGN).gds
MASKS_AFTER ?= $(ECO2_DIR)/final/$(DESIGN).gds
MASKS_ALLOWED ?= Metal1,Metal2,Metal3,Via1,Via2
MASKS_SOURCE ?= $(MASKS_BEFORE)
KIT_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_VARIANTS := same metal2_wire cell_moved metal4_shape
SMALL_MASKS := $(MASKS_DIR)/small
FULL_MASKS := $(MASKS_DIR)/full

# $(call compare_masks,BEFORE,AFTER,ALLOWED,REPORT) exits 0 on a pass, 1 on a
# fail and 2 when the comparison cannot run.
compare_masks = klayout -b -r scripts/compare_masks.py -rd layer_properties=$(KIT_LAYER_PROPERTIES) -rd top=$(DESIGN) \
  -rd threads=$(THREADS) -rd before=$(1) -rd after=$(2) -rd allowed=$(3) > $(4) 2>&1

.PHONY: compare-masks compare-masks-small compare-masks-fails compare-masks-full

compare-masks:
	mkdir -p $(MASKS_DIR)
	$(call compare_masks,$(MASKS_BEFORE),$(MASKS_AFTER),$(MASKS_ALLOWED),$(MASKS_DIR)/compare.rpt); \
	  status=$$?; cat $(MASKS_DIR)/compare.rpt; exit $$status

# Small placement and its changed copies
$(MASK_VARIANTS:%=$(SMALL_MASKS)/%.gds) $(SMALL_MASKS)/base.gds &: $(call inputs,masks_small,scripts/mask_variants.py)
	mkdir -p $(SMALL_MASKS)
	klayout -b -r scripts/mask_variants.py -rd library=$(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds -rd top=$(DESIGN) \
	  -rd out=$(SMALL_MASKS) > $(SMALL_MASKS)/variants.log 2>&1 || (cat $(SMALL_MASKS)/variants.log; exit 1)

# An unchanged copy must pass with no mask changed, and a copy with one more
# Metal2 wire must pass with Metal2 alone changed.
compare-masks-small: $(MASK_VARIANTS:%=$(SMALL_MASKS)/%.gds) $(SMALL_MASKS)/base.gds scripts/compare_masks.py
	$(call compare_masks,$(SMALL_MASKS)/base.gds,$(SMALL_MASKS)/same.gds,$(MASKS_ALLOWED),$(SMALL_MASKS)/same.rpt) \
	  || (cat $(SMALL_MASKS)/same.rpt; exit 1)
	head -1 $(SMALL_MASKS)/same.rpt | grep -x 'MASKS PASS, no mask changed'
	$(call compare_masks,$(SMALL_MASKS)/base.gds,$(SMALL_MASKS)/metal2_wire.gds,$(MASKS_ALLOWED),$(SMALL_MASKS)/metal2_wire.rpt) \
	  || (cat $(SMALL_MASKS)/metal2_wire.rpt; exit 1)
	head -1 $(SMALL_MASKS)/metal2_wire.rpt | grep -x 'MASKS PASS, masks changed: Metal2'

# The comparison must fail on a copy with one cell moved by a site, naming
# the instance and the base layers, and on one with a Metal4 shape added.
compare-masks-fails: $(MASK_VARIANTS:%=$(SMALL_MASKS)/%.gds) $(SMALL_MASKS)/base.gds scripts/compare_masks.py
	$(call compare_masks,$(SMALL_MASKS)/base.gds,$(SMALL_MASKS)/cell_moved.gds,$(MASKS_ALLOWED),$(SMALL_MASKS)/cell_moved.rpt); \
	  test $$? -eq 1 || (cat $(SMALL_MASKS)/cell_moved.rpt; exit 1)
	head -1 $(SMALL_MASKS)/cell_moved.rpt | grep '^MASKS FAIL: 1 instance moved; held layers changed: Activ.drawing, GatPoly.drawing, '
	grep -x 'instance moved: cell_0_0 sg13g2_inv_1 from r0 \*1 0,0 to r0 \*1 0.48,0' $(SMALL_MASKS)/cell_moved.rpt
	$(call compare_masks,$(SMALL_MASKS)/base.gds,$(SMALL_MASKS)/metal4_shape.gds,$(MASKS_ALLOWED),$(SMALL_MASKS)/metal4_shape.rpt); \
	  test $$? -eq 1 || (cat $(SMALL_MASKS)/metal4_shape.rpt; exit 1)
	head -1 $(SMALL_MASKS)/metal4_shape.rpt | grep -x 'MASKS FAIL: held layers changed: Metal4.drawing'

# The same four cases on a full-size GDS, MASKS_SOURCE, outside CI
compare-masks-full: scripts/mask_variants.py scripts/compare_masks.py
	mkdir -p $(FULL_MASKS)
	klayout -b -r scripts/mask_variants.py -rd source=$(MASKS_SOURCE) -rd top=$(DESIGN) -rd out=$(FULL_MASKS) \
	  > $(FULL_MASKS)/variants.log 2>&1 || (cat $(FULL_MASKS)/variants.log; exit 1)
	@cat $(FULL_MASKS)/variants.log
	for variant in $(MASK_VARIANTS); do \
	  start=$$SECONDS; \
	  $(call compare_masks,$(FULL_MASKS)/base.gds,$(FULL_MASKS)/$$variant.gds,$(MASKS_ALLOWED),$(FULL_MASKS)/$$variant.rpt); \
	  echo "$$variant: exit $$?, $$((SECONDS - start)) s: $$(head -1 $(FULL_MASKS)/$$variant.rpt)"; \
	done | tee $(FULL_MASKS)/summary.txt
	grep -qx 'same: exit 0, .*: MASKS PASS, no mask changed' $(FULL_MASKS)/summary.txt
	grep -qx 'metal2_wire: exit 0, .*: MASKS PASS, masks changed: Metal2' $(FULL_MASKS)/summary.txt
	grep -qx 'cell_moved: exit 1, .*: MASKS FAIL: 1 instance moved; held layers changed: Activ.drawing, .*' $(FULL_MASKS)/summary.txt
	grep -qx 'metal4_shape: exit 1, .*: MASKS FAIL: held layers changed: Metal4.drawing' $(FULL_MASKS)/summary.txt
