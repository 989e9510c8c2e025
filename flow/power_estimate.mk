# Power estimate of a layout stage (place, cts, repair or grt) at the typical
# corner, with the activity of the bench's workload run on that stage's netlist

STAGE ?= cts
ESTIMATE_DIR := $(BUILD_DIR)/power_estimate/$(STAGE)
ESTIMATE_NETLIST := $(CHECKS_DIR)/$(STAGE).v
WORKLOAD_ACTIVITY := $(ESTIMATE_DIR)/workload.saif
WORKLOAD_SCOPE := oshun_tb/dut

# The bench is release 2.2's locked bench, from the low-power level's sources.
# Revision B runs the same one, so that the figures of both levels rest on one
# workload.
WORKLOAD_SOURCES ?= $(LP_SRC)
export WORKLOAD_SOURCES

compact-power-estimate compact-power-estimate-fails: $(LP_SRC)/patched

# $(call run_workload,NETLIST,FOLDER): the workload run on NETLIST, with its
# file list, log and activity in FOLDER
run_workload = scripts/workload_activity.sh $(1) $(WORKLOAD_SOURCES) $(2)/workload.f $(2)/workload.log $(2)/workload.saif \
  '$(call simulate,oshun_tb,$(2)/workload.f,$(2)/workload.log,$(call record_activity,$(2)/workload.saif,$(subst /,.,$(WORKLOAD_SCOPE))))'

.PHONY: power-estimate power-estimate-fails

# The stage's netlist is made by the rule of the netlist checks.
power-estimate:
	$(MAKE) --no-print-directory CHECK_STAGE=$(STAGE) $(ESTIMATE_DIR)/power.rpt
	@cat $(ESTIMATE_DIR)/power.rpt

$(WORKLOAD_ACTIVITY): $(ESTIMATE_NETLIST) $(WORKLOAD_SOURCES)/patched scripts/workload_activity.sh tools/checks.mk
	mkdir -p $(@D)
	$(call run_workload,$(ESTIMATE_NETLIST),$(@D))

$(ESTIMATE_DIR)/power.rpt: $(WORKLOAD_ACTIVITY) $(BUILD_DIR)/$(STAGE)/$(DESIGN).odb flow/power_estimate.tcl $(LAYOUT_SCRIPTS)
	STAGE=$(STAGE) ACTIVITY=$(WORKLOAD_ACTIVITY) ACTIVITY_SCOPE=$(WORKLOAD_SCOPE) POWER_REPORT=$@ \
	  $(call layout,flow/power_estimate.tcl,$(@D)/power.log) || (tail -8 $(@D)/power.log; exit 1)

# The estimate must fail on the workload's activity read one level above the
# design, and the workload run must fail on a netlist with two residual bits
# swapped.
SCOPE_WRONG_DIR := $(ESTIMATE_DIR)/scope_wrong
BITS_SWAPPED_DIR := $(ESTIMATE_DIR)/bits_swapped

power-estimate-fails:
	$(MAKE) --no-print-directory CHECK_STAGE=$(STAGE) $(WORKLOAD_ACTIVITY)
	mkdir -p $(SCOPE_WRONG_DIR)
	! STAGE=$(STAGE) ACTIVITY=$(WORKLOAD_ACTIVITY) ACTIVITY_SCOPE=$(firstword $(subst /, ,$(WORKLOAD_SCOPE))) \
	  POWER_REPORT=$(SCOPE_WRONG_DIR)/power.rpt $(call layout,flow/power_estimate.tcl,$(SCOPE_WRONG_DIR)/power.log)
	grep '^FAIL' $(SCOPE_WRONG_DIR)/power.log
	mkdir -p $(BITS_SWAPPED_DIR)
	sed -e 's/\.X(m_axis_tdata\[0\])/.X(swapped_bit)/' -e 's/\.X(m_axis_tdata\[1\])/.X(m_axis_tdata[0])/' \
	  -e 's/\.X(swapped_bit)/.X(m_axis_tdata[1])/' $(ESTIMATE_NETLIST) > $(BITS_SWAPPED_DIR)/netlist.v
	! cmp -s $(ESTIMATE_NETLIST) $(BITS_SWAPPED_DIR)/netlist.v
	! $(call run_workload,$(BITS_SWAPPED_DIR)/netlist.v,$(BITS_SWAPPED_DIR)) > $(BITS_SWAPPED_DIR)/run.out
	cat $(BITS_SWAPPED_DIR)/run.out
	grep -q '^workload activity: the bench did not pass' $(BITS_SWAPPED_DIR)/run.out
