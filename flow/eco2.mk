# ECO 2: the fix of MR-3 on revision B of the compact derivative, as a patch
# applied after the release 1.2 patches and a metal-only change of revision
# B's routed database

ECO2_DIR := $(BUILD_DIR)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(wildcard $(addprefix eco/mr3/,rtl.patch model.patch tb.patch cases.patch))
ECO2_RTL_FILES = $(subst $(ECO_SRC)/,$(ECO2_SRC)/,$(ECO_RTL_FILES))
ECO2_SYNTH := $(ECO2_DIR)/synth/$(DESIGN).v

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

$(ECO2_DIR)/rtl.sha: $(ECO2_SRC)/patched
	sha256sum $(ECO2_RTL_FILES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Resynthesis of the fixed RTL with the frozen settings, the reference of the
# equivalence proof
$(ECO2_SYNTH): $(ECO2_DIR)/rtl.sha $(call inputs,eco2_synth,$(SDC_FILE) tools/synth.tcl tools/tools.mk)
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$(ECO2_RTL_FILES)" $(call synthesize,$(@D)/synth.log) || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h '^cells\|^registers\|^area\|^worst' $(@D)/results.rpt
