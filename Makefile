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
ECO_SHIPPED ?= $(ECO_LEVELS)

# A block folder may hold another layout of a block (a speed grade): its
# BLOCK_TOP names the top module, which is otherwise DESIGN.
TOP := $(or $(BLOCK_TOP),$(DESIGN))

THREADS ?= 8
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR ?= /opt/signoff

TOOLS_DIR := tools
FLOW_LIB := flow/lib
STAGES := flow/stages
BUILD_DIR := build/$(DESIGN)

# ECO LEVELS
# ECO on the command line names a functional change to the released layout,
# one of the block's ECO_LEVELS. CI and make signoff take the levels that
# ship (ECO_SHIPPED); a level that only serves as another's start is built
# as that level's start. Its level builds in a folder of its own from
# a copy of the RTL and bench with the change's patch applied, and its layout
# is a stage on the released routed database, which stays as it is.
ifdef ECO
ifeq ($(filter $(ECO),$(ECO_LEVELS)),)
$(error no ECO level '$(ECO)' of $(DESIGN): the block's ECO_LEVELS are '$(ECO_LEVELS)')
endif
LEVEL := $(DESIGN)_$(ECO)
BASE_DIR := $(BUILD_DIR)
START_DIR := $(BUILD_DIR)
BUILD_DIR := build/$(LEVEL)
ECO_SCRIPT := $(or $($(ECO)_SCRIPT),eco/$(LEVEL).tcl)
ECO_PATCH := $(or $($(ECO)_PATCH),eco/$(LEVEL).patch)
ECO_SRC := $(BUILD_DIR)/src

# A change on a speed grade applies the grade's patch first, and its start
# is the grade's own layout, built from the grade's patched copy.
ifdef SOURCE_PATCH
ECO_PATCHES := $(SOURCE_PATCH) $(ECO_PATCH)
START_RTL_LIST := $(START_DIR)/src/files.f
START_MAKE_LIST := ECO=
else
ECO_PATCHES := $(ECO_PATCH)
START_RTL_LIST := $(RELEASED_LIST)
START_MAKE_LIST := ECO= RTL_LIST=$(RELEASED_LIST) BENCH_LIST=$(RELEASED_BENCH_LIST)
endif

# A change may stand on another ECO level of the block ($(ECO)_START): it
# starts from that level's routed database, applies that level's patches
# first, and is synthesised with that level's choices.
START_ECO := $($(ECO)_START)
ifneq ($(START_ECO),)
ifeq ($(filter $(START_ECO),$(ECO_LEVELS)),)
$(error the start '$(START_ECO)' of $(LEVEL) is not one of the ECO_LEVELS of $(DESIGN))
endif
START_DIR := build/$(DESIGN)_$(START_ECO)
ECO_PATCHES := $(SOURCE_PATCH) $(or $($(START_ECO)_PATCH),eco/$(DESIGN)_$(START_ECO).patch) $(ECO_PATCH)
START_RTL_LIST := $(START_DIR)/src/files.f
START_MAKE_LIST := ECO=$(START_ECO)
endif
ECO_COPIED := $(RELEASED_LIST) $(shell sed -e 's://.*::' -e 's:\#.*::' $(RELEASED_LIST) 2>/dev/null) $(wildcard tb/*)
RTL_LIST := $(ECO_SRC)/files.f
BENCH_LIST := $(ECO_SRC)/bench.f
BENCH_FILES = $(shell grep -E '^$(ECO_SRC)/tb/' $(BENCH_LIST))
SIGNOFF_CONFIG := $(or $($(ECO)_SIGNOFF),signoff/$(LEVEL).toml)

# The level has only its final layout, so the own checks read that, and the
# scan chains are those that the released flow stitched.
CHECK_STAGE := final
FLOORPLAN_CHECK_STAGES := final
SHARE_STAGES := final
SCAN_STAGE := final
SCAN_FLOW_LOG := $(BASE_DIR)/logs/global_place.log
XCHECK_NETLISTS := final
XCHECK_FAULT_FILE := $(ECO_SRC)/$(XCHECK_FAULT_FILE)
RESET_STAGE := final
LEC_STAGE := final
LEVEL_CHECKS := check-clock check-cells check-hold-cells check-reset check-reset-detects
BENCH_EXTRA_RUNS := $($(ECO)_BENCH_RUNS)
SPARES_USED := $($(ECO)_SPARES_USED)
SPARE_FAULTS := $($(ECO)_SPARE_FAULTS)
ifneq ($(SPARE_FAULTS),)
LEVEL_CHECKS += check-spares-detects
endif
SCRIPT_FAULTS := $($(ECO)_SCRIPT_FAULTS)
ifneq ($(SCRIPT_FAULTS),)
LEVEL_CHECKS += check-eco-detects
endif
else
LEVEL := $(DESIGN)
endif

# SPEED GRADES
# A block folder whose block.mk sets SOURCE_PATCH builds a full layout of
# its own from a copy of a released block's RTL and bench with that patch
# applied, as an ECO level does, against its own constraints.
ifndef ECO
ifdef SOURCE_PATCH
ECO_PATCHES := $(SOURCE_PATCH)
ECO_SRC := $(BUILD_DIR)/src
ECO_COPIED := $(RELEASED_LIST) $(shell sed -e 's://.*::' -e 's:\#.*::' $(RELEASED_LIST) 2>/dev/null) $(wildcard tb/*) $(PART_BENCHES)
RTL_LIST := $(ECO_SRC)/files.f
BENCH_LIST := $(ECO_SRC)/bench.f
BENCH_FILES = $(shell grep -E '^$(ECO_SRC)/tb/' $(BENCH_LIST))
XCHECK_FAULT_FILE := $(ECO_SRC)/$(XCHECK_FAULT_FILE)
endif
endif

# PARTS
# A block folder whose block.mk sets PART_PREFIX makes a part of its own: in
# the patched copy, every module and package takes the prefix, the released
# top becomes the part's top (PART_BASE_TOP to TOP), the top's parameter
# defaults are set (PART_PARAMETERS, NAME=VALUE), and the benches that the
# checks run on netlists (PART_BENCHES) are copied and renamed alike, so that
# a chip can hold the part beside the released one.
ifneq ($(PART_PREFIX),)
PART_COPY = python3 -B scripts/part_copy.py --prefix $(PART_PREFIX) --base-top $(PART_BASE_TOP) --top $(TOP) \
  $(addprefix --parameter ,$(PART_PARAMETERS)) --note "from the patched copy of $(LEVEL)"
PART_SOURCES := scripts/part_copy.py $(BLOCK_DIR)/block.mk
SCAN_BENCH := $(ECO_SRC)/$(SCAN_BENCH)
XCHECK_BENCH := $(ECO_SRC)/$(XCHECK_BENCH)
endif
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
STAMP_DIR := $(BUILD_DIR)/stamps
CELL_LISTS := $(BUILD_DIR)/cells.tcl
SYNTH_NETLIST := $(BUILD_DIR)/synth.v

include $(TOOLS_DIR)/tools.mk
include tools/lec.mk
include tools/checks.mk
include tools/handoff.mk

export DESIGN TOP THREADS KIT_DIR RTL_LIST SDC SDC_HELPER_DIR FLOW_LIB BLOCK_DIR BLOCK_SETUP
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

# The ECO and variant parts of the library serve only the levels that use
# them (LEVEL_FLOW_SOURCES in a block's fragment).
FLOW_SOURCES := $(filter-out $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/variant.tcl $(FLOW_LIB)/metal_eco.tcl,$(wildcard $(FLOW_LIB)/*.tcl)) \
  $(BLOCK_SETUP) $(PNR_HOOK) \
  $(LEVEL_FLOW_SOURCES)
RTL_SOURCES = $(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_LIST) 2>/dev/null)

# PATCHED SOURCES
# The RTL and bench of an ECO level are copies with the change's patch
# applied, and their file lists name the copies.
# Patches apply in order and exactly (no fuzz), so that a later one cannot
# land on files that lack an earlier one.
ifneq ($(ECO_PATCHES),)
$(STAMP_DIR)/sources.sum: $(ECO_PATCHES) $(ECO_COPIED) $(PART_SOURCES) FORCE
	$(stamp)

$(RTL_LIST) $(BENCH_LIST) &: $(STAMP_DIR)/sources.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@for file in $(ECO_COPIED); do mkdir -p $(ECO_SRC)/$$(dirname $$file) && cp $$file $(ECO_SRC)/$$file; done
	@for patch_file in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 --fuzz=0 -d $(ECO_SRC) < $$patch_file || { echo "$$patch_file does not apply"; exit 1; }; done
	$(if $(PART_COPY),@$(PART_COPY) $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv $(addprefix $(ECO_SRC)/,$(PART_BENCHES)))
	@{ echo "// Generated by make from $(RELEASED_LIST) for the patched copy of $(LEVEL)."; \
	  sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/$(RELEASED_LIST); } > $(RTL_LIST)
	@{ echo "// Generated by make from $(RELEASED_BENCH_LIST) for the patched copy of $(LEVEL)."; \
	  sed -e 's|^-f $(RELEASED_LIST)$$|-f $(RTL_LIST)|' -e 's|^tb/|$(ECO_SRC)/tb/|' $(ECO_SRC)/$(RELEASED_BENCH_LIST); } > $(BENCH_LIST)
	@echo "patched sources of $(LEVEL) in $(ECO_SRC)"
endif

.PHONY: sources
sources: $(RTL_LIST)

# A change on a speed grade is written against the grade's patched copy, so
# that it cannot apply to the released files alone.
ifdef ECO
ifdef SOURCE_PATCH
.PHONY: check-patch-order
check-patch-order:
	@rm -rf $(BUILD_DIR)/patch_order && mkdir -p $(BUILD_DIR)/patch_order
	@for file in $(ECO_COPIED); do mkdir -p $(BUILD_DIR)/patch_order/$$(dirname $$file) && cp $$file $(BUILD_DIR)/patch_order/$$file; done
	@if patch --dry-run -s -p1 --fuzz=0 -d $(BUILD_DIR)/patch_order < $(lastword $(ECO_PATCHES)) > $(BUILD_DIR)/patch_order.log 2>&1; then \
	  echo "$(lastword $(ECO_PATCHES)) applies to the released files without $(SOURCE_PATCH)"; exit 1; fi
	@echo "$(lastword $(ECO_PATCHES)) does not apply without $(SOURCE_PATCH): $$(grep -h FAILED $(BUILD_DIR)/patch_order.log | tr "\n" " ")"
endif
endif

# CELL LISTS
$(STAMP_DIR)/cells.sum: $(FLOW_LIB)/cell_lists.tcl $(BLOCK_SETUP) FORCE
	$(stamp)

$(CELL_LISTS): $(STAMP_DIR)/cells.sum
	$(call logged,tclsh $(FLOW_LIB)/cell_lists.tcl $(KIT_DIR) $(BLOCK_SETUP) $@,cells)

cells: $(CELL_LISTS)

# SYNTHESIS
$(STAMP_DIR)/synth.sum: $(RTL_LIST) $(RTL_SOURCES) $(SDC) $(SYNTH_SCRIPT) $(BLOCK_SETUP) $(CELL_LISTS) FORCE
	$(stamp)

ifdef ECO
$(STAMP_DIR)/synth.sum: $(SYNTH_CHOICES)
endif

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum
	$(call logged,$(SYNTH_CMD),synth)
	@grep -h -E "^(cells|registers|area|worst slack)" $(REPORT_DIR)/synth_results.txt

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# Every stage starts from the database that the stage before it saved.
ifndef ECO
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
else

# FUNCTIONAL ECO
# The released layout is brought up to date by make at the released level,
# and the change is a stage of its own on a copy of that routed database.
# A level may name the start's DEF by its MD5 ($(ECO)_START_MD5), which
# must match before the change touches it.
.PHONY: released
released:
	$(MAKE) final gds $(if $(START_ECO),synth) THREADS=$(THREADS) $(START_MAKE_LIST)
	@if [ -n "$($(ECO)_START_MD5)" ]; then \
	  echo "$($(ECO)_START_MD5)  $(START_DIR)/final.def" | md5sum --quiet -c - \
	    || { echo "the start $(START_DIR)/final.def is not the released layout $($(ECO)_START_MD5)"; exit 1; }; \
	  echo "start $(START_DIR)/final.def is the released layout"; fi

# The released files are read again after that make has run.
$(START_DIR)/synth.v $(START_DIR)/cells.tcl $(START_DIR)/final.def $(START_DIR)/final.spef $(if $(START_ECO),$(SYNTH_CHOICES)): released
	@:

ifneq ($($(ECO)_STAGE),metal)
$(STAMP_DIR)/final.sum: $(START_DIR)/final.def $(START_DIR)/final.spef $(ECO_SCRIPT) $(SDC) $(FLOW_SOURCES) $(FLOW_LIB)/eco.tcl \
  $(STAGES)/functional_eco.tcl $(CELL_LISTS) $(BLOCK_DIR)/block.mk FORCE
	$(stamp)

$(BUILD_DIR)/final.odb: $(STAMP_DIR)/final.sum
	$(call logged,ECO_START_DB=$(START_DIR)/final.odb ECO_START_SPEF=$(START_DIR)/final.spef ECO_SCRIPT=$(ECO_SCRIPT) \
	  ECO_TOP_LAYER=$($(ECO)_TOP_LAYER) $(PNR_CMD) $(STAGES)/functional_eco.tcl,final)
	@grep -h -E "^(cells_added|nets_touched|fill_taken_out)" $(REPORT_DIR)/functional_eco.rpt
else

# METAL-ONLY ECO
# The change rewires spare cells on the routed database. The planned wiring
# is timed before routing: the touched nets from placement, the rest from the
# start's extraction. The touched nets are routed in a session of their own
# in which every other net is held, and their wires are spliced into the
# changed DEF, which becomes the final layout. Both timings are judged in
# both modes against the ECO stage's margins, and against the start where
# the start already stood below them.
ECO_TOP_LAYER := $($(ECO)_TOP_LAYER)
MASK_STACK := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
TECH_LEF = $(shell sed -n 's/^set cells(tech_lef) *//p' $(CELL_LISTS) | tr -d '{}"')
METAL_SOURCES := $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/metal_eco.tcl $(STAGES)/metal_eco.tcl $(STAGES)/metal_route.tcl \
  $(STAGES)/metal_final.tcl scripts/splice_def.py scripts/spef_without.py scripts/eco_timing.tcl scripts/def_layers.py
ECO_MODES := func:$(SDC) shift:$(subst .sdc,_shift.sdc,$(SDC))

$(STAMP_DIR)/final.sum: $(START_DIR)/final.def $(START_DIR)/final.spef $(ECO_SCRIPT) $(SDC) $(subst .sdc,_shift.sdc,$(SDC)) \
  $(FLOW_SOURCES) $(METAL_SOURCES) $(CELL_LISTS) FORCE
	$(stamp)

# $(1): wires (planned or routed), $(2): database, $(3): parasitics
define eco_timing
	@for mode in $(ECO_MODES); do name=$${mode%%:*}; \
	  SDC=$${mode#*:} TIMING_DB=$(START_DIR)/final.odb TIMING_SPEF=$(START_DIR)/final.spef TIMING_NETS= TIMING_MODE=$$name \
	    TIMING_REPORT=$(REPORT_DIR)/eco_timing_start_$$name.rpt $(PNR_CMD) scripts/eco_timing.tcl > $(LOG_DIR)/eco_timing_start_$$name.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/eco_timing_start_$$name.log; exit 1; }; \
	  SDC=$${mode#*:} TIMING_DB=$(2) TIMING_SPEF=$(3) TIMING_NETS=$(BUILD_DIR)/metal_eco.nets TIMING_MODE=$$name \
	    $(if $(filter planned,$(1)),TIMING_PLANNED=1) TIMING_BASELINE=$(REPORT_DIR)/eco_timing_start_$$name.rpt \
	    TIMING_REPORT=$(REPORT_DIR)/eco_timing_$(1)_$$name.rpt $(PNR_CMD) scripts/eco_timing.tcl > $(LOG_DIR)/eco_timing_$(1)_$$name.log 2>&1; \
	  status=$$?; echo "== eco timing, $(1) wires, $$name"; \
	  grep -h -E "^(block|FAIL|PASS)" $(REPORT_DIR)/eco_timing_$(1)_$$name.rpt 2>/dev/null || tail -n 20 $(LOG_DIR)/eco_timing_$(1)_$$name.log; \
	  [ $$status -eq 0 ] || exit 1; done
endef

$(BUILD_DIR)/final.odb: $(STAMP_DIR)/final.sum
	$(call logged,ECO_START_DB=$(START_DIR)/final.odb ECO_SCRIPT=$(ECO_SCRIPT) $(PNR_CMD) $(STAGES)/metal_eco.tcl,metal_eco)
	@grep -h -E "^(spares_used|nets_touched)" $(REPORT_DIR)/metal_eco.rpt
	@python3 -B scripts/spef_without.py $(START_DIR)/final.spef $(BUILD_DIR)/metal_eco.nets $(BUILD_DIR)/planned.spef
	$(call eco_timing,planned,$(BUILD_DIR)/metal_eco.odb,$(BUILD_DIR)/planned.spef)
	$(call logged,ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(PNR_CMD) $(STAGES)/metal_route.tcl,metal_route)
	@grep -h -E "^held:" $(LOG_DIR)/metal_route.log
	@python3 -B scripts/splice_def.py $(BUILD_DIR)/metal_eco.def $(BUILD_DIR)/metal_route.def $(BUILD_DIR)/metal_eco.nets \
	  $(BUILD_DIR)/metal_spliced.def
	$(call logged,$(PNR_CMD) $(STAGES)/metal_final.tcl,final)
	@grep -h "^markers:" $(LOG_DIR)/final.log
	$(call eco_timing,routed,$(BUILD_DIR)/final.odb,$(BUILD_DIR)/final.spef)
	@python3 -B scripts/def_layers.py $(START_DIR)/final.def $(BUILD_DIR)/final.def --lef $(TECH_LEF) --stack $(MASK_STACK) \
	  --top $(ECO_TOP_LAYER) > $(REPORT_DIR)/layers.rpt || { cat $(REPORT_DIR)/layers.rpt; exit 1; }
	@grep -v "^net " $(REPORT_DIR)/layers.rpt
endif
endif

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

# The placement's estimated routing congestion as a heat map.
$(BUILD_DIR)/images/place_congestion.png: $(BUILD_DIR)/place.odb $(STAGES)/picture.tcl
	@mkdir -p $(@D)
	$(call logged,STAGE_DEF=$(abspath $(BUILD_DIR)/place.def) IMAGE=$(abspath $@) PICTURE_CONGESTION=1 $(VIEW_CMD) $(STAGES)/picture.tcl,picture_congestion)

congestion: $(BUILD_DIR)/images/place_congestion.png
.PHONY: congestion

# The picture kept in runs/ shows the routed block, small enough to keep.
runs/$(DESIGN).png: $(BUILD_DIR)/final.odb $(STAGES)/picture.tcl
	$(call logged,STAGE_DEF=$(abspath $(BUILD_DIR)/final.def) IMAGE=$(abspath $@) PICTURE_WIDTH=720 PICTURE_WIRES=1 $(VIEW_CMD) $(STAGES)/picture.tcl,picture_runs)

# An ECO level's picture shows the part of the block that its change
# rewired ($(ECO)_PICTURE_AREA, in um), with the change's nets highlighted.
ifdef ECO
PICTURE_NETS_FILE := $(BUILD_DIR)/$(if $(filter metal,$($(ECO)_STAGE)),metal_eco,functional_eco).nets

$(BUILD_DIR)/functional_eco.nets: $(BUILD_DIR)/final.odb
	@sed -n 's/^net //p' $(REPORT_DIR)/functional_eco.rpt > $@

runs/$(LEVEL).png: $(BUILD_DIR)/final.odb $(STAGES)/picture.tcl $(PICTURE_NETS_FILE)
	$(call logged,STAGE_DEF=$(abspath $(BUILD_DIR)/final.def) IMAGE=$(abspath $@) PICTURE_WIDTH=900 \
	  PICTURE_AREA="$($(ECO)_PICTURE_AREA)" PICTURE_NETS=$(abspath $(PICTURE_NETS_FILE)) \
	  $(VIEW_CMD) $(STAGES)/picture.tcl,picture_runs)
endif

# GDS
# The kit's cell layouts are merged into the final DEF by KLayout. The SRAM
# macros have no layout in the kit and stay black boxes.
KLAYOUT ?= klayout
GDS := $(BUILD_DIR)/final.gds

$(GDS): $(BUILD_DIR)/final.odb $(STAGES)/gds.py $(CELL_LISTS)
	$(call logged,$(KLAYOUT) -zz -rd def_file=$(abspath $(BUILD_DIR)/final.def) -rd gds_file=$(abspath $@) \
	  -rd cell_lists=$(abspath $(CELL_LISTS)) -rd top=$(TOP) -r $(STAGES)/gds.py,gds)
	@grep -h "^gds:" $(LOG_DIR)/gds.log

gds: $(GDS)

# HAND-OFF VIEWS
# Each corner's Liberty is written in a session of its own, from the
# constraints without their driving cells.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC := $(HANDOFF_DIR)/$(TOP).model.sdc

$(HANDOFF_SDC): $(SDC)
	@mkdir -p $(@D)
	@{ echo "# Generated by make from $(SDC), without set_driving_cell, for the timing models."; \
	  grep -v "^[[:space:]]*set_driving_cell" $(SDC); } > $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(BUILD_DIR)/final.odb $(HANDOFF_SDC) $(STAGES)/handoff.tcl
	$(call logged,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_CMD) $(STAGES)/handoff.tcl,handoff_$*)

# The constraints go with the views under the top's names, one file a mode.
HANDOFF_MODE_SDCS ?= $(SDC):$(TOP).sdc $(subst .sdc,_shift.sdc,$(SDC)):$(TOP)_shift.sdc

$(HANDOFF_DIR)/$(TOP).lef: $(BUILD_DIR)/final.odb $(STAGES)/handoff.tcl
	$(call logged,HANDOFF_CORNER= HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE_SDCS="$(HANDOFF_MODE_SDCS)" $(PNR_CMD) $(STAGES)/handoff.tcl,handoff_views)

handoff: $(GDS) $(HANDOFF_DIR)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
	@cp $(GDS) $(HANDOFF_DIR)/$(TOP).gds
	@ls -l $(HANDOFF_DIR)

# An ECO level's views against the released ones, corner by corner.
.PHONY: compare-views
compare-views:
	@test -n "$(ECO)" || { echo "compare-views compares an ECO level's views with the released ones: give ECO"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do echo "== $$corner"; \
	  python3 -B scripts/liberty_diff.py $(START_DIR)/handoff/$(TOP)_$$corner.lib $(HANDOFF_DIR)/$(TOP)_$$corner.lib || exit 1; done

# CHECKS
CHECK = $(PNR_CMD) scripts/check_floorplan.tcl

FLOORPLAN_CHECK_STAGES ?= floorplan global_place

define floorplan_check
	$(call logged,CHECK_STAGE=$(1) SPARES_USED=$(SPARES_USED) $(CHECK),check_$(1))

endef

check-floorplan: $(BUILD_DIR)/$(lastword $(FLOORPLAN_CHECK_STAGES)).odb
	$(foreach stage,$(FLOORPLAN_CHECK_STAGES),$(call floorplan_check,$(stage)))
	@grep -h -E "^(spares cluster|PASS|FAIL)" $(foreach stage,$(FLOORPLAN_CHECK_STAGES),$(LOG_DIR)/check_$(stage).log)

# The change's own checks must stop the ECO stage on each planted fault of
# its script (SCRIPT_FAULTS, patches to a copy of the script).
.PHONY: check-eco-detects
check-eco-detects: $(START_DIR)/final.def
	@for fault in $(SCRIPT_FAULTS); do \
	  name=$$(basename $$fault .patch); folder=$(BUILD_DIR)/eco_faults/$$name; \
	  rm -rf $$folder && mkdir -p $$folder/reports && cp $(ECO_SCRIPT) $$folder/change.tcl; \
	  patch -s --fuzz=0 $$folder/change.tcl < $$fault || { echo "$$fault does not apply"; exit 1; }; \
	  echo "== ECO stage with $$fault"; \
	  if BUILD_DIR=$$folder REPORT_DIR=$$folder/reports ECO_START_DB=$(START_DIR)/final.odb ECO_SCRIPT=$$folder/change.tcl \
	    $(PNR_CMD) $(STAGES)/metal_eco.tcl > $$folder/run.log 2>&1; then \
	    echo "the ECO stage passed a change with a planted fault"; exit 1; fi; \
	  grep -h "^ECO FAIL" $$folder/run.log || { tail -n 20 $$folder/run.log; echo "the stage did not stop on its own check"; exit 1; }; \
	  echo "detected"; done

# A level that uses spares: the check must fail on a copy with its planted
# spare faults (SPARE_FAULTS).
.PHONY: check-spares-detects
check-spares-detects: $(BUILD_DIR)/final.odb
	@echo "== floorplan check on $(SPARE_FAULTS)"
	@mkdir -p $(LOG_DIR)
	@if CHECK_STAGE=final SPARES_USED=$(SPARES_USED) CHECK_FAULTS=$(SPARE_FAULTS) $(CHECK) > $(LOG_DIR)/check_spare_faults.log 2>&1; then \
	  echo "the floorplan check passed a layout with a planted spare fault"; exit 1; fi
	@grep -h "^FAIL spares" $(LOG_DIR)/check_spare_faults.log || { tail -n 20 $(LOG_DIR)/check_spare_faults.log; echo "the spare fault was missed"; exit 1; }
	@echo "detected"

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
BLOCK_OWNED := flow/blocks rtl constraints tb signoff doc runs models formal tests eco parts README.md design.json
BLOCK_FILES = $(RTL_LIST) $(SDC) $(SIGNOFF_CONFIG) $(BENCH_SCRIPT) $(BENCH_LIST) $(MACRO_MODELS) \
  $(FLOORPLAN_FAULTS) $(SCAN_BENCH) $(XCHECK_BENCH) $(XCHECK_FAULT_FILE)
LIBRARY_CHECK = python3 -B scripts/check_library.py --design $(TOP) --rtl-list $(RTL_LIST) --sdc $(SDC) \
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
SHARE_STAGES ?= floorplan place cts route final

check-clock: $(BUILD_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(LOG_DIR); status=0; for corner in $(SKEW_CORNERS); do \
	  CHECK_STAGE=$(CHECK_STAGE) SKEW_CORNER=$$corner SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	    $(PNR_CMD) scripts/clock_skew.tcl > $(LOG_DIR)/clock_skew_$$corner.log 2>&1 || status=1; \
	  echo "== clock skew, $(CHECK_STAGE), $$corner"; \
	  grep -h -E "^(sinks|insertion|skew_ps|clock_mean_ps|macro_slew_max|PASS|FAIL|Error)" $(LOG_DIR)/clock_skew_$$corner.log; \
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
	$(call logged,CHECK_STAGE=final $(if $(MARGIN_SIGNOFF_DIR),SIGNOFF_SPEF=$(MARGIN_SIGNOFF_DIR)/SS.spef) $(PNR_CMD) scripts/endpoint_slack.tcl,endpoints_final)
	$(call logged,CHECK_STAGE=cts SLACK_SIDE=hold $(PNR_CMD) scripts/endpoint_slack.tcl,endpoints_hold_cts)
	$(call logged,CHECK_STAGE=final SLACK_SIDE=hold $(if $(MARGIN_SIGNOFF_DIR),SIGNOFF_SPEF=$(MARGIN_SIGNOFF_DIR)/FF.spef) $(PNR_CMD) scripts/endpoint_slack.tcl,endpoints_hold_final)
ifdef MARGIN_RULE_STAGES
	@python3 -B scripts/margin_rule.py --reports $(REPORT_DIR) --block-setup $(BLOCK_SETUP) --setup-file endpoints_final.txt \
	  --hold-file endpoints_hold_final.txt --stages $(MARGIN_RULE_STAGES) --count $(MARGIN_ENDPOINTS) --limit $(MARGIN_LIMIT_PS) \
	  --csv $(REPORT_DIR)/margin_rule.csv
else
	@MARGIN_LIMIT_PS=$(MARGIN_LIMIT_PS) MARGIN_ENDPOINTS=$(MARGIN_ENDPOINTS) tclsh scripts/stage_margin.tcl
endif

# SETUP BUDGET BY PATH CLASS
# The worst path of each of the setup's path classes at the slow corner,
# split into clock, cells, wire and margins (scripts/path_classes.tcl).
.PHONY: path-classes
path-classes: $(BUILD_DIR)/$(CHECK_STAGE).odb
	$(call logged,CHECK_STAGE=$(CHECK_STAGE) $(PNR_CMD) scripts/path_classes.tcl,path_classes_$(CHECK_STAGE))
	@grep -v "^#" $(REPORT_DIR)/path_classes.rpt | cut -c1-120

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

# PINS OF A DROP-IN LAYOUT
# A layout that replaces a released one (START_DESIGN) keeps its outline,
# pins and pin order; the comparison is seen to fail on a copy with one pin
# (PIN_FAULT_PORT) moved. The released layout is brought up to date by make at its level.
ifdef START_DESIGN
START_DEF := build/$(START_DESIGN)/final.def
PIN_STAGE ?= final

.PHONY: start-layout check-pins check-pins-detects
start-layout:
	$(MAKE) final gds THREADS=$(THREADS) $(START_MAKE_ARGS)

check-pins: $(BUILD_DIR)/$(PIN_STAGE).odb start-layout
	@python3 -B scripts/compare_pins.py $(START_DEF) $(BUILD_DIR)/$(PIN_STAGE).def

check-pins-detects: $(BUILD_DIR)/$(PIN_STAGE).odb start-layout
	@mkdir -p $(BUILD_DIR)/pins_fault
	@echo "== pin comparison with $(PIN_FAULT_PORT) moved 100 um along its edge in a copy"
	@sed '/^ *- $(PIN_FAULT_PORT) + NET/,/ N ;/s/\(PLACED\|FIXED\) ( \([0-9-]*\) \([0-9-]*\) )/\1 ( \2 1\3 )/' \
	  $(BUILD_DIR)/$(PIN_STAGE).def > $(BUILD_DIR)/pins_fault/moved.def
	@if python3 -B scripts/compare_pins.py $(START_DEF) $(BUILD_DIR)/pins_fault/moved.def > $(BUILD_DIR)/pins_fault/compare.log; then \
	  cat $(BUILD_DIR)/pins_fault/compare.log; echo "the pin comparison passed a moved pin"; exit 1; fi
	@grep -q "^FAIL pins: pin $(PIN_FAULT_PORT) " $(BUILD_DIR)/pins_fault/compare.log || { cat $(BUILD_DIR)/pins_fault/compare.log; echo "the moved pin was missed"; exit 1; }
	@grep "^FAIL pins: pin $(PIN_FAULT_PORT)" $(BUILD_DIR)/pins_fault/compare.log
	@echo "detected"
endif

# NAMES OF A PART
# Every module of a part's hand-off netlist is the part's top or carries its
# prefix, and so are the LEF macro, the Liberty cells and the GDS top; the
# check is seen to fail on a copy of the netlist with a module of the
# released block added.
ifneq ($(PART_PREFIX),)
PART_NAMES = python3 -B scripts/part_names.py --top $(TOP) --prefix $(PART_PREFIX)
.PHONY: check-part-names check-part-names-detects
check-part-names: handoff
	@$(PART_NAMES) --netlist $(HANDOFF_DIR)/$(TOP).v --lef $(HANDOFF_DIR)/$(TOP).lef \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) --gds $(HANDOFF_DIR)/$(TOP).gds \
	  --spef $(HANDOFF_DIR)/$(TOP).spef --sdc $(HANDOFF_DIR)/$(TOP).sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc --base-top $(PART_BASE_TOP)

check-part-names-detects: handoff
	@mkdir -p $(BUILD_DIR)/part_names
	@echo "== part names with a module of $(PART_BASE_TOP) added to a copy of the netlist"
	@{ cat $(HANDOFF_DIR)/$(TOP).v; printf 'module $(PART_BASE_TOP) (clk);\n  input clk;\nendmodule\n'; } > $(BUILD_DIR)/part_names/netlist.v
	@if $(PART_NAMES) --netlist $(BUILD_DIR)/part_names/netlist.v > $(BUILD_DIR)/part_names/check.log 2>&1; then \
	  cat $(BUILD_DIR)/part_names/check.log; echo "the name check passed a module of the released block"; exit 1; fi
	@grep -h "^FAIL" $(BUILD_DIR)/part_names/check.log
	@echo "detected"
endif

LEVEL_CHECKS ?= check-clock check-cells check-rc check-margins check-hold-cells check-reset check-reset-detects

checks: $(LEVEL_CHECKS)

ci-flow: check-floorplan check-detects
	$(MAKE) check-reset check-reset-detects RESET_STAGE=global_place

# VERIFICATION AND SIGN-OFF
SIGNOFF_DIR := build/signoff

.PHONY: bench model ci ci-function ci-early ci-level ci-eco signoff signoff-level signoff-run own-checks

# The bench's core period comes from the level's block fragment.
export BENCH_PERIOD_NS

bench: $(RTL_LIST)
	BENCH_LIST=$(BENCH_LIST) BENCH_BUILD=$(BUILD_DIR)/tb BENCH_TOP=$(BENCH_TOP) BENCH_OWN_RUNS="$(OWN_BENCH_RUNS)" \
	  BENCH_EXTRA_RUNS="$(BENCH_EXTRA_RUNS)" $(BENCH_SCRIPT)

model:
	$(MAKE) -C $(MODEL_DIR) model

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci_function

ci-early: $(BUILD_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/global_place.def

# ECO levels: the library check, the patched bench (with its planted faults
# where the level sets ECO_CI_FAULTS), the change on the released layout,
# its equivalence with the patched RTL, the spare checks where the change
# uses spares, the checks of its start level that it names
# ($(ECO)_START_CHECKS), and the early sign-off of its layout.
comma := ,
# The function checks, the level's own runs and the layout with its proof
# use separate folders, so they run side by side.
ci-level: $(RTL_LIST)
	$(MAKE) check-library $(if $(SOURCE_PATCH),$(if $(START_ECO),,check-patch-order)) ECO=$(ECO)
	$(MAKE) -j3 --output-sync=target ci-level-function ci-level-runs ci-level-layout ECO=$(ECO)
	$(if $(SPARE_FAULTS),$(MAKE) check-floorplan check-spares-detects $(if $(SCRIPT_FAULTS),check-eco-detects) ECO=$(ECO))
	$(if $($(ECO)_START_CHECKS),$(MAKE) $($(ECO)_START_CHECKS) ECO=$(START_ECO))
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/final.def

.PHONY: ci-level-function ci-level-runs ci-level-layout
ci-level-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench$(if $($(ECO)_CI_FAULTS),$(comma)faults) --out $(SIGNOFF_DIR)/ci_function_$(LEVEL)

ci-level-runs:
	$(if $(BENCH_EXTRA_RUNS),BENCH_LIST=$(BENCH_LIST) BENCH_BUILD=$(BUILD_DIR)/tb BENCH_TOP=$(BENCH_TOP) $(BENCH_SCRIPT) $(BENCH_EXTRA_RUNS),@echo "no runs of the level's own")

ci-level-layout:
	$(MAKE) lec ECO=$(ECO)

ci-eco:
	@for level in $(ECO_SHIPPED); do $(MAKE) -j1 ci-level ECO=$$level || exit 1; done

# Speed grades: the library check, the lock, the flow through global
# placement with its floorplan, scan and pin checks, the equivalence proof of
# that netlist against the patched RTL, the early sign-off of the placed
# design, and then the grade's own ECO levels.
.PHONY: ci-grade ci-grades
ci-grade: $(RTL_LIST)
	$(MAKE) check-library
	signoff run $(SIGNOFF_CONFIG) --only lock --out $(SIGNOFF_DIR)/ci_lock_$(LEVEL)
	$(MAKE) ci-flow check-pins check-pins-detects PIN_STAGE=global_place FLOORPLAN_CHECK_STAGES="floorplan global_place"
	$(MAKE) lec
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/global_place.def

ci-grades:
	@for grade in $(SPEED_GRADES); do $(MAKE) -j1 ci-grade DESIGN=$$grade && $(MAKE) -j1 ci-eco DESIGN=$$grade || exit 1; done

# Parts: the library check, the chip top with the released block, the lock,
# design and bench with the walker's catch-up runs, and beside them the flow through global placement with
# its floorplan, scan and reset checks, the equivalence proof of that
# netlist and the early sign-off of the placed design.
.PHONY: ci-part ci-parts ci-part-function ci-part-layout
ci-part: $(RTL_LIST)
	$(MAKE) check-library check-chip-top check-chip-top-detects
	$(MAKE) -j2 --output-sync=target ci-part-function ci-part-layout

ci-part-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/ci_function_$(LEVEL)
	$(if $(WALKER_LAG_RUNS),$(MAKE) walker-lag)

ci-part-layout:
	$(MAKE) -j1 ci-flow lec FLOORPLAN_CHECK_STAGES="floorplan global_place"
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/global_place.def

ci-parts:
	@for part in $(PARTS); do $(MAKE) -j1 ci-part DESIGN=$$part || exit 1; done

# What CI runs on every landing. The released level's function checks run
# beside its layout checks, and then its ECO levels beside the speed grades;
# each pair uses folders of its own, and each side runs its steps in order.
.PHONY: ci-layout
ci-layout:
	$(MAKE) -j1 ci-flow lec lec-detects ci-early

ci: check-library check-library-detects
	$(MAKE) -j2 --output-sync=target ci-function ci-layout
	$(MAKE) -j3 --output-sync=target ci-eco ci-grades ci-parts

# The whole sign-off from a clean checkout, and the project's own checks beside it.
signoff-run: $(SYNTH_NETLIST) $(BUILD_DIR)/final.odb $(GDS) $(if $(START_DESIGN),start-layout)
	signoff run $(SIGNOFF_CONFIG)

own-checks: $(BUILD_DIR)/final.odb
	$(if $(OWN_BENCH_RUNS)$(BENCH_EXTRA_RUNS),BENCH_LIST=$(BENCH_LIST) BENCH_BUILD=$(BUILD_DIR)/tb BENCH_TOP=$(BENCH_TOP) $(BENCH_SCRIPT) $(OWN_BENCH_RUNS) $(BENCH_EXTRA_RUNS))
	$(MAKE) scan-sim xcheck power-ratio checks check-floorplan $(if $(START_DESIGN),check-pins check-pins-detects path-classes) \
	  $(if $(PART_PREFIX),check-chip-top check-chip-top-detects check-part-names check-part-names-detects path-classes) \
	  $(if $(WALKER_LAG_RUNS),walker-lag)

# WALKER CATCH-UP
# The walker's catch-up in each list order (test=catch_up), outside the
# signed-off bench: WALKER_LAG_RUNS names size:period runs, banks8 for
# release 1.1's engine at eight banks and part for the six-bank copy. Each
# size builds once, and the two build side by side.
WALKER_LAG_DIR := $(BUILD_DIR)/walker_lag
WALKER_LAG_SIZES := $(sort $(foreach run,$(WALKER_LAG_RUNS),$(firstword $(subst :, ,$(run)))))

# The sized targets stay off .PHONY, which would skip the pattern rule.
.PHONY: walker-lag
walker-lag:
	@test -n "$(WALKER_LAG_RUNS)" || { echo "walker-lag: no runs named for $(LEVEL) (WALKER_LAG_RUNS)"; exit 1; }
	$(MAKE) -j2 --output-sync=target $(addprefix walker-lag-,$(WALKER_LAG_SIZES))

walker-lag-%:
	tests/walker_lag/run.sh $* $(WALKER_LAG_DIR) $(foreach run,$(filter $*:%,$(WALKER_LAG_RUNS)),$(lastword $(subst :, ,$(run))))

signoff-level:
	$(MAKE) -k signoff-run own-checks handoff check-handoff check-handoff-detects

# Every level: the released layout, then each ECO on it, then each speed
# grade with its own ECOs, then each part.
.PHONY: signoff-eco-levels
signoff-eco-levels:
	@status=0; for level in $(ECO_SHIPPED); do $(MAKE) signoff-level ECO=$$level || status=1; done; exit $$status

signoff:
	@status=0; $(MAKE) signoff-level || status=1; \
	  $(MAKE) signoff-eco-levels || status=1; \
	  for grade in $(SPEED_GRADES); do $(MAKE) signoff-level DESIGN=$$grade || status=1; \
	    $(MAKE) signoff-eco-levels DESIGN=$$grade || status=1; done; \
	  for part in $(PARTS); do $(MAKE) signoff-level DESIGN=$$part || status=1; done; exit $$status

clean:
	rm -rf $(BUILD_DIR)

FORCE:
