# Tool invocations, included by the Makefile

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# $(call synthesize,LOG): the synthesis script reads SYNTH_DIR, RTL_FILES,
# SDC_FILE and THREADS from the environment
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1

# $(call layout,SCRIPT,LOG): one layout stage, from the project's root, with
# the tool's own settings in LAYOUT_HOOK
LAYOUT_HOOK := tools/layout_hook.tcl
layout = LAYOUT_HOOK=$(LAYOUT_HOOK) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1

# Versions, for the run records
layout_version = $(LAYOUT_TOOL) -version
synthesis_version = $(SYNTHESIS_TOOL) --version
