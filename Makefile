DESIGN ?= kinghorn_rte
THREADS ?= 8
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_LIST ?= rtl/files.f
SDC ?= constraints/kinghorn_rte.sdc
SDC_HELPER_DIR ?= /opt/signoff

TOOLS_DIR := tools
FLOW_LIB := flow/lib
STAGES := flow/stages
BLOCK_DIR := flow/blocks/$(DESIGN)
BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl
FLOW_BUILD := build/flow
BUILD_DIR := build/$(DESIGN)
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
STAMP_DIR := $(BUILD_DIR)/stamps
CELL_LISTS := $(FLOW_BUILD)/cells.tcl
SYNTH_NETLIST := $(BUILD_DIR)/synth.v

include $(TOOLS_DIR)/tools.mk

export DESIGN THREADS KIT_DIR RTL_LIST SDC SDC_HELPER_DIR FLOW_LIB BLOCK_DIR BLOCK_SETUP
export BUILD_DIR REPORT_DIR CELL_LISTS SYNTH_NETLIST

.PHONY: all cells synth floorplan global_place place cts route final picture
.PHONY: ci-flow check-floorplan check-detects clean FORCE

all: final

# CONTENT STAMPS
# A stage depends on a stamp of its inputs' content, which is rewritten only
# when that content changes, so an edit that changes nothing reruns nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(KIT_DIR) $(THREADS)"; cat $(filter-out FORCE,$^); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Runs a command with its output in a log, and shows the log's end on failure.
define logged
	@mkdir -p $(LOG_DIR)
	@echo "== $(2)"
	@( $(1) ) > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 40 $(LOG_DIR)/$(2).log; exit 1; }
endef

FLOW_SOURCES := $(wildcard $(FLOW_LIB)/*.tcl) $(BLOCK_SETUP) $(PNR_HOOK)
RTL_SOURCES = $(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_LIST) 2>/dev/null)

# CELL LISTS
$(STAMP_DIR)/cells.sum: $(FLOW_LIB)/cell_lists.tcl $(BLOCK_SETUP) FORCE
	$(stamp)

$(CELL_LISTS): $(STAMP_DIR)/cells.sum
	$(call logged,tclsh $(FLOW_LIB)/cell_lists.tcl $(KIT_DIR) $(BLOCK_SETUP) $@,cells)

cells: $(CELL_LISTS)

# SYNTHESIS
$(STAMP_DIR)/synth.sum: $(RTL_LIST) $(RTL_SOURCES) $(SDC) $(SYNTH_SCRIPT) $(BLOCK_SETUP) $(CELL_LISTS) FORCE
	$(stamp)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum
	$(call logged,$(SYNTH_CMD),synth)
	@grep -h -E "^(cells|registers|area|worst slack)" $(REPORT_DIR)/synth_results.txt

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# Every stage starts from the database that the stage before it saved.
$(STAMP_DIR)/floorplan.sum: $(SYNTH_NETLIST) $(SDC) $(FLOW_SOURCES) $(CELL_LISTS) $(BLOCK_DIR)/floorplan.tcl $(STAGES)/floorplan.tcl FORCE
	$(stamp)
$(STAMP_DIR)/global_place.sum: $(BUILD_DIR)/floorplan.odb $(SDC) $(FLOW_SOURCES) $(STAGES)/global_place.tcl FORCE
	$(stamp)
$(STAMP_DIR)/place.sum: $(BUILD_DIR)/global_place.odb $(SDC) $(FLOW_SOURCES) $(STAGES)/place.tcl FORCE
	$(stamp)
$(STAMP_DIR)/cts.sum: $(BUILD_DIR)/place.odb $(SDC) $(FLOW_SOURCES) $(BLOCK_DIR)/clock.tcl $(STAGES)/cts.tcl FORCE
	$(stamp)
$(STAMP_DIR)/route.sum: $(BUILD_DIR)/cts.odb $(SDC) $(FLOW_SOURCES) $(STAGES)/route.tcl FORCE
	$(stamp)
$(STAMP_DIR)/final.sum: $(BUILD_DIR)/route.odb $(SDC) $(FLOW_SOURCES) $(BLOCK_DIR)/eco.tcl $(STAGES)/final.tcl FORCE
	$(stamp)

$(BUILD_DIR)/%.odb: $(STAMP_DIR)/%.sum
	$(call logged,$(PNR_CMD) $(STAGES)/$*.tcl,$*)
	@grep -h -E "^(utilisation|instances)" $(REPORT_DIR)/$*.rpt 2>/dev/null || true

floorplan: $(BUILD_DIR)/floorplan.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
final: $(BUILD_DIR)/final.odb

# PICTURE
$(BUILD_DIR)/images/%.png: $(BUILD_DIR)/%.odb $(STAGES)/picture.tcl
	@mkdir -p $(@D)
	$(call logged,STAGE_DEF=$(abspath $(BUILD_DIR)/$*.def) IMAGE=$(abspath $@) $(VIEW_CMD) $(STAGES)/picture.tcl,picture_$*)

picture: $(BUILD_DIR)/images/place.png

# CHECKS
CHECK = $(PNR_CMD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/global_place.odb
	$(call logged,CHECK_STAGE=floorplan $(CHECK),check_floorplan)
	$(call logged,CHECK_STAGE=global_place $(CHECK),check_global_place)
	@grep -h -E "^(PASS|FAIL)" $(LOG_DIR)/check_floorplan.log $(LOG_DIR)/check_global_place.log

# Each check must be seen to fail on a bad input.
check-detects: $(BUILD_DIR)/global_place.odb
	@echo "== cell lists from a missing kit"
	@if tclsh $(FLOW_LIB)/cell_lists.tcl /nonexistent/asap7 $(BLOCK_SETUP) $(FLOW_BUILD)/cells_bad.tcl; then \
	  echo "cell lists were made from a missing kit"; exit 1; else echo "detected"; fi
	@echo "== floorplan check on tests/cases/floorplan_faults.tcl"
	@mkdir -p $(LOG_DIR)
	@if CHECK_STAGE=global_place CHECK_FAULTS=tests/cases/floorplan_faults.tcl $(CHECK) > $(LOG_DIR)/check_faults.log 2>&1; then \
	  echo "the floorplan check passed a faulty floorplan"; exit 1; fi
	@grep -h "^FAIL" $(LOG_DIR)/check_faults.log
	@for item in utilisation pin_side macro_orientation routing_layers scan_chains; do \
	  grep -q "^FAIL $$item" $(LOG_DIR)/check_faults.log || { echo "the fault in $$item was missed"; exit 1; }; done
	@echo "detected"

ci-flow: check-floorplan check-detects

clean:
	rm -rf $(BUILD_DIR) $(FLOW_BUILD)/cells.tcl $(FLOW_BUILD)/cells_bad.tcl

FORCE:
