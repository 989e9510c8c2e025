# Invocations of the netlist and RTL checks, included by scripts/checks.mk

# $(call simulate,TOP,FILE_LIST,LOG,MORE_FILES): four-state simulation; a
# failed assertion or $error ends it with a non-zero exit
simulate = timeout 1200 $(SIMULATOR) sim --threads $(THREADS) -nospecify --top $(1) -f $(2) $(4) > $(3) 2>&1

# $(call prove_equivalent,NETLIST,WORK_DIR): the netlist with scan against the
# RTL, passing only on the checker's exit 0
prove_equivalent = tools/equivalence.sh $(1) $(BUILD_DIR)/synth/stages $(2) $(RTL_FILES)

# $(call prove_against,WORK_DIR,GOLDEN_RTL_FILES,NETLIST,STAGES_DIR): the
# synthesized netlist of one RTL version against another version's RTL, with
# clock gates read as the enables of their registers
prove_against = tools/lp_equivalence.sh $(1) "$(2)" $(3) $(4)

# $(call record_activity,FILE,SCOPE): options of simulate that write the
# switching activity of the nets below SCOPE (a dotted instance path) to FILE
# as SAIF, one line a net
record_activity = --activity $(1) --activity-scope $(2)
