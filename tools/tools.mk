# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
LEC_EXE ?= eqcheck
VIEW_EXE ?= openroad

# SYNTHESIS
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) --run-record $(LOG_DIR)/synth.run.json $(SYNTH_SCRIPT)

# LAYOUT
# The thread count is pinned, so that a run repeats exactly.
PNR_CMD = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS)
PNR_LOG = -log

# PICTURES
# The layout tool draws no pictures, and the viewer cannot read its
# database, so pictures are drawn from DEF.
VIEW_CMD = QT_QPA_PLATFORM=offscreen timeout 600 $(VIEW_EXE) -exit -no_init -no_splash -threads $(THREADS)
export PNR_HOOK := $(TOOLS_DIR)/pnr_hook.tcl
