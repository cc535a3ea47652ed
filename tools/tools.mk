# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
LEC_EXE ?= eqcheck
VIEW_EXE ?= openroad

# SYNTHESIS
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) --run-record $(LOG_DIR)/synth.run.json $(SYNTH_SCRIPT)

# An ECO level's synthesis builds its operators as the released synthesis
# did (-like), so that its netlist can be proved against the changed layout.
# The choices come from a second run of the released synthesis, which must
# give the released netlist again.
ifdef ECO
SYNTH_SCRIPT := $(TOOLS_DIR)/synth_like.tcl
SYNTH_CMD = SYNTH_LIKE=$(SYNTH_CHOICES) $(SYNTH_EXE) --run-record $(LOG_DIR)/synth.run.json $(SYNTH_SCRIPT)

# A change on another ECO level takes that level's choices.
ifneq ($(START_ECO),)
SYNTH_CHOICES := $(START_DIR)/released_synth/choices.txt
else
SYNTH_CHOICES_DIR := $(BUILD_DIR)/released_synth
SYNTH_CHOICES := $(SYNTH_CHOICES_DIR)/choices.txt

$(SYNTH_CHOICES): $(START_DIR)/synth.v $(SYNTH_SCRIPT) $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(SYNTH_CHOICES_DIR)/reports $(LOG_DIR)
	@echo "== released synthesis with its choices"
	@SYNTH_CHOICES=$@.new SYNTH_NETLIST=$(SYNTH_CHOICES_DIR)/synth.v RTL_LIST=$(START_RTL_LIST) REPORT_DIR=$(SYNTH_CHOICES_DIR)/reports \
	  CELL_LISTS=$(START_DIR)/cells.tcl $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(LOG_DIR)/released_synth.log 2>&1 \
	  || { tail -n 40 $(LOG_DIR)/released_synth.log; exit 1; }
	@cmp -s $(SYNTH_CHOICES_DIR)/synth.v $(START_DIR)/synth.v \
	  || { echo "the released synthesis did not repeat $(START_DIR)/synth.v, so its choices do not describe it"; exit 1; }
	@mv $@.new $@
endif

# SIZE OF THE CHANGE
# The module that holds the change is synthesised alone from the released
# and from the patched RTL, at two efforts, and the cells in the fan-in cone
# of the changed registers are counted in each netlist.
ECO_SIZE_DIR := $(BUILD_DIR)/size
ECO_SIZE_EFFORTS := medium high

.PHONY: eco-size
eco-size: $(RTL_LIST) $(CELL_LISTS)
	@mkdir -p $(ECO_SIZE_DIR)
	@for effort in $(ECO_SIZE_EFFORTS); do for source in released:$(RELEASED_LIST) patched:$(RTL_LIST); do \
	  name=$${source%%:*}_$$effort; \
	  MODULE_TOP=$($(ECO)_MODULE) MODULE_FILES="$($(ECO)_MODULE_FILES)" MODULE_EFFORT=$$effort MODULE_PERIOD=$($(ECO)_MODULE_PERIOD) \
	    MODULE_NETLIST=$(ECO_SIZE_DIR)/$$name.v RTL_LIST=$${source#*:} \
	    $(SYNTH_EXE) $(TOOLS_DIR)/module_synth.tcl > $(ECO_SIZE_DIR)/$$name.log 2>&1 \
	    || { tail -n 20 $(ECO_SIZE_DIR)/$$name.log; exit 1; }; \
	done; done
	@python3 -B scripts/cone_size.py --registers '$($(ECO)_REGISTERS)' \
	  $(foreach effort,$(ECO_SIZE_EFFORTS),$(ECO_SIZE_DIR)/released_$(effort).v $(ECO_SIZE_DIR)/patched_$(effort).v)
endif

# LAYOUT
# The thread count is pinned, so that a run repeats exactly.
PNR_CMD = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS)
PNR_LOG = -log

# PICTURES
# The layout tool draws no pictures, and the viewer cannot read its
# database, so pictures are drawn from DEF.
VIEW_CMD = QT_QPA_PLATFORM=offscreen timeout 600 $(VIEW_EXE) -exit -no_init -no_splash -threads $(THREADS)
export PNR_HOOK := $(TOOLS_DIR)/pnr_hook.tcl
