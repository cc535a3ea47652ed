# Rules read here must not become the default goal, so the goal that stood
# before this file is put back at its end.
lec_default_goal := $(.DEFAULT_GOAL)

# EQUIVALENCE CHECK
LEC_DIR := $(BUILD_DIR)/lec
LEC_STAGE ?= global_place
LEC_PREPARE := $(TOOLS_DIR)/lec/prepare.tcl
LEC_WALL ?= 900
LEC_FAULT_INVERTER := INVx1_ASAP7_75t_R

# The RTL is hashed when make starts. A check fails if the RTL changes while
# its netlist is being built, because the reference would then be newer.
lec_rtl_hash = cat $(RTL_LIST) $$(sed -e 's://.*::' -e 's:\#.*::' $(RTL_LIST) 2>/dev/null) 2>/dev/null | sha1sum
LEC_RTL_AT_START := $(shell $(lec_rtl_hash))

LEC_OPTIONS = -clocks "$(LEC_CLOCKS)" -constants "$(LEC_CONSTANTS)" -remove "$(LEC_REMOVED_PORTS)" -wall $(LEC_WALL)

# Writes the reference, the netlist copy and the job into folder $(2).
define lec_prepare
	@echo "== equivalence of $(1)"
	@SYNTH_EXE=$(SYNTH_EXE) tclsh $(LEC_PREPARE) $(1) $(2) $(LEC_OPTIONS) $(3)
	@if [ "$$($(lec_rtl_hash))" != "$(LEC_RTL_AT_START)" ]; then \
	  echo "FAIL the RTL changed during the run, so the check must be run again"; exit 1; fi
endef

# The checker refuses a path through a link, and build/ is one, so it runs in
# the resolved folder. A time limit backs up the job's own budget.
define lec_run
	@cd "$$(realpath $(1))" && { \
	  timeout $$(($(LEC_WALL) + 120)) $(LEC_EXE) --config job.yaml > run.log 2>&1; \
	  echo $$? > exit_code; \
	  grep -h -E "Verdict:|Found difference for" run.log | sed -e 's/^\(\[[^]]*\] \)*//' | cut -c1-600; }
endef

define lec_prove
	$(call lec_run,$(1))
	@status=$$(cat $(1)/exit_code); \
	  if [ "$$status" != 0 ]; then echo "FAIL equivalence ($(1), exit $$status)"; exit 1; fi; \
	  echo "PASS equivalence ($(1))"
endef

.PHONY: lec lec-synth lec-detects

lec: $(BUILD_DIR)/$(LEC_STAGE).odb
	$(call lec_prepare,$(BUILD_DIR)/$(LEC_STAGE).v,$(LEC_DIR)/$(LEC_STAGE))
	$(call lec_prove,$(LEC_DIR)/$(LEC_STAGE))

lec-synth: $(SYNTH_NETLIST)
	$(call lec_prepare,$(SYNTH_NETLIST),$(LEC_DIR)/synth)
	$(call lec_prove,$(LEC_DIR)/synth)

# PLANTED FAULT
# Only a proven difference (exit 1) counts as detected. No answer (exit 2)
# or a refused job fails this target as well.
lec-detects: $(BUILD_DIR)/$(LEC_STAGE).odb
	$(call lec_prepare,$(BUILD_DIR)/$(LEC_STAGE).v,$(LEC_DIR)/fault,-fault "$(LEC_FAULT_REGISTER)" -inverter $(LEC_FAULT_INVERTER))
	$(call lec_run,$(LEC_DIR)/fault)
	@status=$$(cat $(LEC_DIR)/fault/exit_code); \
	  if [ "$$status" = 0 ]; then echo "the equivalence check passed a netlist with a planted fault"; exit 1; fi; \
	  if [ "$$status" != 1 ]; then echo "the equivalence check gave no verdict on the planted fault (exit $$status)"; exit 1; fi; \
	  echo "detected"

.DEFAULT_GOAL := $(lec_default_goal)
