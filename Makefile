# BLOCK
# DESIGN on the command line picks the block. Without it, the block is the
# top that the design description names.
ifndef DESIGN
DESIGN := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])' 2>/dev/null)
endif
BLOCK_DIR := flow/blocks/$(DESIGN)
BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl
ifeq ($(wildcard $(BLOCK_DIR)/block.mk),)
$(error no block '$(DESIGN)': $(BLOCK_DIR)/block.mk is missing)
endif
include $(BLOCK_DIR)/block.mk

THREADS ?= 8
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR ?= /opt/signoff

TOOLS_DIR := tools
FLOW_LIB := flow/lib
STAGES := flow/stages
BUILD_DIR := build/$(DESIGN)
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
STAMP_DIR := $(BUILD_DIR)/stamps
CELL_LISTS := $(BUILD_DIR)/cells.tcl
SYNTH_NETLIST := $(BUILD_DIR)/synth.v

include $(TOOLS_DIR)/tools.mk
include tools/lec.mk
include tools/checks.mk
include tools/handoff.mk

export DESIGN THREADS KIT_DIR RTL_LIST SDC SDC_HELPER_DIR FLOW_LIB BLOCK_DIR BLOCK_SETUP
export BUILD_DIR REPORT_DIR CELL_LISTS SYNTH_NETLIST

.PHONY: all cells synth floorplan global_place place cts route final picture
.PHONY: ci-flow check-floorplan check-detects check-library check-library-detects clean FORCE
.PHONY: gds handoff checks check-clock check-cells check-rc check-margins check-hold-cells check-reset check-reset-detects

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

# The picture kept in runs/ shows the routed block, small enough to keep.
runs/$(DESIGN).png: $(BUILD_DIR)/final.odb $(STAGES)/picture.tcl
	$(call logged,STAGE_DEF=$(abspath $(BUILD_DIR)/final.def) IMAGE=$(abspath $@) PICTURE_WIDTH=720 PICTURE_WIRES=1 $(VIEW_CMD) $(STAGES)/picture.tcl,picture_runs)

# GDS
# The kit's cell layouts are merged into the final DEF by KLayout. The SRAM
# macros have no layout in the kit and stay black boxes.
KLAYOUT ?= klayout
GDS := $(BUILD_DIR)/final.gds

$(GDS): $(BUILD_DIR)/final.odb $(STAGES)/gds.py $(CELL_LISTS)
	$(call logged,$(KLAYOUT) -zz -rd def_file=$(abspath $(BUILD_DIR)/final.def) -rd gds_file=$(abspath $@) \
	  -rd cell_lists=$(abspath $(CELL_LISTS)) -rd top=$(DESIGN) -r $(STAGES)/gds.py,gds)
	@grep -h "^gds:" $(LOG_DIR)/gds.log

gds: $(GDS)

# HAND-OFF VIEWS
# Each corner's Liberty is written in a session of its own, from the
# constraints without their driving cells.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC := $(HANDOFF_DIR)/$(DESIGN).model.sdc

$(HANDOFF_SDC): $(SDC)
	@mkdir -p $(@D)
	@{ echo "# Generated by make from $(SDC), without set_driving_cell, for the timing models."; \
	  grep -v "^[[:space:]]*set_driving_cell" $(SDC); } > $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/final.odb $(HANDOFF_SDC) $(STAGES)/handoff.tcl
	$(call logged,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_CMD) $(STAGES)/handoff.tcl,handoff_$*)

$(HANDOFF_DIR)/$(DESIGN).lef: $(BUILD_DIR)/final.odb $(STAGES)/handoff.tcl
	$(call logged,HANDOFF_CORNER= HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_CMD) $(STAGES)/handoff.tcl,handoff_views)

handoff: $(GDS) $(HANDOFF_DIR)/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
	@cp $(GDS) $(HANDOFF_DIR)/$(DESIGN).gds
	@ls -l $(HANDOFF_DIR)

# CHECKS
CHECK = $(PNR_CMD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/global_place.odb
	$(call logged,CHECK_STAGE=floorplan $(CHECK),check_floorplan)
	$(call logged,CHECK_STAGE=global_place $(CHECK),check_global_place)
	@grep -h -E "^(PASS|FAIL)" $(LOG_DIR)/check_floorplan.log $(LOG_DIR)/check_global_place.log

# Each check must be seen to fail on a bad input.
check-detects: $(BUILD_DIR)/global_place.odb
	@echo "== cell lists from a missing kit"
	@if tclsh $(FLOW_LIB)/cell_lists.tcl /nonexistent/asap7 $(BLOCK_SETUP) $(BUILD_DIR)/cells_bad.tcl; then \
	  echo "cell lists were made from a missing kit"; exit 1; else echo "detected"; fi
	@echo "== floorplan check on $(FLOORPLAN_FAULTS)"
	@mkdir -p $(LOG_DIR)
	@if CHECK_STAGE=global_place CHECK_FAULTS=$(FLOORPLAN_FAULTS) $(CHECK) > $(LOG_DIR)/check_faults.log 2>&1; then \
	  echo "the floorplan check passed a faulty floorplan"; exit 1; fi
	@grep -h "^FAIL" $(LOG_DIR)/check_faults.log
	@for item in $(FLOORPLAN_FAULT_ITEMS); do \
	  grep -q "^FAIL $$item" $(LOG_DIR)/check_faults.log || { echo "the fault in $$item was missed"; exit 1; }; done
	@echo "detected"

# LIBRARY
# Every file outside the folders that belong to the blocks (the flow's
# library and stages, the scripts, the tools and this file) must name no
# module, instance, port, macro, file or figure of the block.
BLOCK_OWNED := flow/blocks rtl constraints tb signoff doc runs models formal tests README.md design.json
BLOCK_FILES = $(RTL_LIST) $(SDC) $(SIGNOFF_CONFIG) $(BENCH_SCRIPT) $(BENCH_LIST) $(MACRO_MODELS) \
  $(FLOORPLAN_FAULTS) $(SCAN_BENCH) $(XCHECK_BENCH) $(XCHECK_FAULT_FILE)
LIBRARY_CHECK = python3 -B scripts/check_library.py --design $(DESIGN) --rtl-list $(RTL_LIST) --sdc $(SDC) \
  --setup $(BLOCK_SETUP) --block-files $(BLOCK_FILES) --owned $(BLOCK_OWNED)

check-library:
	@$(LIBRARY_CHECK)

check-library-detects:
	@mkdir -p $(LOG_DIR)
	@echo "== library check with one name of each kind planted in a copy"
	@if $(LIBRARY_CHECK) --plant $(BUILD_DIR)/library_plant > $(LOG_DIR)/library_planted.log 2>&1; then \
	  cat $(LOG_DIR)/library_planted.log; echo "the library check passed planted names"; exit 1; fi
	@grep -h -E "^(planted|FAIL)" $(LOG_DIR)/library_planted.log
	@for kind in $$(sed -n 's/^planted: .* (\(.*\)) in .*/\1/p' $(LOG_DIR)/library_planted.log); do \
	  grep -q "^FAIL library: .* ($$kind)$$" $(LOG_DIR)/library_planted.log || { echo "the planted $$kind was missed"; exit 1; }; done
	@echo "detected"

# OWN CHECKS
# Each takes its limits from the block's fragment or the command line, so
# that it can be run against a limit that it must miss, and fails when it
# cannot run.
CHECK_STAGE ?= final
SKEW_CORNERS := slow typical fast
SHARE_STAGES := floorplan place cts route final

check-clock: $(BUILD_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(LOG_DIR); status=0; for corner in $(SKEW_CORNERS); do \
	  CHECK_STAGE=$(CHECK_STAGE) SKEW_CORNER=$$corner SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	    $(PNR_CMD) scripts/clock_skew.tcl > $(LOG_DIR)/clock_skew_$$corner.log 2>&1 || status=1; \
	  echo "== clock skew, $(CHECK_STAGE), $$corner"; \
	  grep -h -E "^(sinks|insertion|skew_ps|macro_slew_max|PASS|FAIL|Error)" $(LOG_DIR)/clock_skew_$$corner.log; \
	done; exit $$status

check-cells: $(BUILD_DIR)/final.odb
	@mkdir -p $(LOG_DIR); status=0; for stage in $(SHARE_STAGES); do \
	  CHECK_STAGE=$$stage SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) UTILISATION_PCT=$(UTILISATION_PCT) \
	    $(PNR_CMD) scripts/cell_share.tcl > $(LOG_DIR)/cell_share_$$stage.log 2>&1 || status=1; \
	  grep -h -E "^(stage|PASS|FAIL|Error)" $(LOG_DIR)/cell_share_$$stage.log; \
	done; exit $$status

check-rc: $(BUILD_DIR)/final.odb
	@mkdir -p $(LOG_DIR)
	@RC_LIMIT_PCT=$(RC_LIMIT_PCT) tclsh scripts/rc_correlation.tcl > $(LOG_DIR)/rc_correlation.log 2>&1; \
	  status=$$?; cat $(LOG_DIR)/rc_correlation.log; exit $$status

check-margins: $(BUILD_DIR)/final.odb
	@mkdir -p $(LOG_DIR)
	$(call logged,CHECK_STAGE=place $(PNR_CMD) scripts/endpoint_slack.tcl,endpoints_place)
	$(call logged,CHECK_STAGE=cts $(PNR_CMD) scripts/endpoint_slack.tcl,endpoints_cts)
	$(call logged,CHECK_STAGE=final $(PNR_CMD) scripts/endpoint_slack.tcl,endpoints_final)
	$(call logged,CHECK_STAGE=cts SLACK_SIDE=hold $(PNR_CMD) scripts/endpoint_slack.tcl,endpoints_hold_cts)
	$(call logged,CHECK_STAGE=final SLACK_SIDE=hold $(PNR_CMD) scripts/endpoint_slack.tcl,endpoints_hold_final)
	@MARGIN_LIMIT_PS=$(MARGIN_LIMIT_PS) MARGIN_ENDPOINTS=$(MARGIN_ENDPOINTS) tclsh scripts/stage_margin.tcl

# HOLD CELLS
# Hold cells of the routed block by the class of their worst hold path.
check-hold-cells: $(BUILD_DIR)/final.odb
	@mkdir -p $(LOG_DIR)
	@CHECK_STAGE=final HOLD_CELL_LIMIT=$(HOLD_CELL_LIMIT) $(PNR_CMD) scripts/hold_cells.tcl > $(LOG_DIR)/hold_cells.log 2>&1; \
	  status=$$?; grep -h -E "^(hold_cells|class|PASS|FAIL|Error)" $(LOG_DIR)/hold_cells.log; exit $$status

# RESET ASSERTION
# No pin but the synchronisers' own may follow a reset pin within a cycle.
RESET_STAGE ?= final
RESET_CHECK = RESET_NETLIST=$(BUILD_DIR)/$(RESET_STAGE).v $(PNR_CMD) scripts/reset_assertion.tcl

check-reset: $(BUILD_DIR)/$(RESET_STAGE).odb
	$(call logged,$(RESET_CHECK),reset_$(RESET_STAGE))
	@grep -h -E "^(reset endpoints|PASS|FAIL)" $(LOG_DIR)/reset_$(RESET_STAGE).log

check-reset-detects: $(BUILD_DIR)/$(RESET_STAGE).odb
	@echo "== reset check with the assertion stages of $(RESET_PLANT_SYNC) bypassed"
	@if RESET_PLANT=$(RESET_PLANT_SYNC) $(RESET_CHECK) > $(LOG_DIR)/reset_planted.log 2>&1; then \
	  echo "the reset check passed a reset that asserts asynchronously"; exit 1; fi
	@grep -h -E "^(planted|FAIL)" $(LOG_DIR)/reset_planted.log
	@grep -q "^FAIL reset assertion" $(LOG_DIR)/reset_planted.log || { echo "the reset check did not run"; exit 1; }
	@echo "detected"

checks: check-clock check-cells check-rc check-margins check-hold-cells check-reset check-reset-detects

ci-flow: check-floorplan check-detects
	$(MAKE) check-reset check-reset-detects RESET_STAGE=global_place

# VERIFICATION AND SIGN-OFF
SIGNOFF_DIR := build/signoff

.PHONY: bench model ci ci-function ci-early signoff signoff-run own-checks

bench:
	$(BENCH_SCRIPT)

model:
	$(MAKE) -C $(MODEL_DIR) model

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci_function

ci-early: $(BUILD_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/global_place.def

# What CI runs on every landing.
ci: check-library check-library-detects ci-function ci-flow lec lec-detects ci-early

# The whole sign-off from a clean checkout, and the project's own checks beside it.
signoff-run: $(BUILD_DIR)/final.odb $(GDS)
	signoff run $(SIGNOFF_CONFIG)

own-checks: $(BUILD_DIR)/final.odb
	$(if $(OWN_BENCH_RUNS),$(BENCH_SCRIPT) $(OWN_BENCH_RUNS))
	$(MAKE) scan-sim xcheck power-ratio checks check-floorplan

signoff:
	$(MAKE) -k signoff-run own-checks handoff check-handoff check-handoff-detects

clean:
	rm -rf $(BUILD_DIR)

FORCE:
