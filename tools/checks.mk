# Rules read here must not become the default goal, so the goal that stood
# before this file is put back at its end.
checks_default_goal := $(.DEFAULT_GOAL)

# SIMULATION CHECKS
CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
SIM_RUN = $(SIM_EXE) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
NETLIST_SIM_RUN = $(SIM_RUN) -nospecify
CELL_MODEL_DIR := $(KIT_DIR)/verilog/stdcell
RTL_CELL_MODELS := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
CELL_MODELS = python3 -B scripts/cell_models.py $(CELL_MODEL_DIR)

# A value of the block's setup, such as [set scan(in)].
setup_value = $(shell echo 'source $(BLOCK_SETUP); puts [$(1)]' | tclsh)

.PHONY: scan-sim scan-sim-detects xcheck xcheck-detects power-ratio power-ratio-detects

# SCAN SHIFT
# The chain lengths are those that the flow logged when it stitched the
# chains, and the inversions are traced in the netlist itself.
SCAN_STAGE ?= global_place
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_FLOW_LOG ?= $(LOG_DIR)/global_place.log
SCAN_PORTS = --scan-in $(call setup_value,set scan(in)) --scan-out $(call setup_value,set scan(out))
SCAN_CHAINS = $(call setup_value,tcl::mathop::+ {*}[dict values [set scan(chains)]])

# Runs the shift on netlist $(1) in folder $(2) and writes the result to
# $(2)/status.
define scan_shift
	@rm -rf $(2) && mkdir -p $(2)
	@echo "== scan shift on $(1)"
	@test -f $(1) || { echo "FAIL scan shift: no netlist $(1)"; echo 1 > $(2)/status; exit 1; }
	@$(CELL_MODELS) $(2)/cells.v $(1) > $(2)/cells.log || { cat $(2)/cells.log; exit 1; }
	@python3 -B scripts/chains.py --netlist $(1) --flow-log $(SCAN_FLOW_LOG) --chains $(SCAN_CHAINS) $(SCAN_PORTS) --plusargs $(2)/chains.args \
	  > $(2)/chains.log 2>&1; echo $$? > $(2)/chains.status; cat $(2)/chains.log
	@test -s $(2)/chains.args || { echo "FAIL scan shift: no chain description"; echo 1 > $(2)/status; exit 1; }
	@start=$$(date +%s); \
	  timeout 600 $(NETLIST_SIM_RUN) --top $(SCAN_BENCH_TOP) $(SCAN_BENCH) $(1) $(2)/cells.v $(MACRO_MODELS) \
	    $$(grep -v "^#" $(2)/chains.args) > $(2)/sim.log 2>&1; sim_status=$$?; \
	  grep -E "^(chain [0-9]|PASS|FAIL)" $(2)/sim.log; \
	  echo "simulation: exit $$sim_status after $$(( $$(date +%s) - start )) s"; \
	  grep -q "^PASS scan shift" $(2)/sim.log && [ $$sim_status = 0 ]; echo $$? > $(2)/sim.status
	@if [ "$$(cat $(2)/chains.status)$$(cat $(2)/sim.status)" = 00 ]; then echo 0; else echo 1; fi > $(2)/status
endef

scan-sim:
	$(call scan_shift,$(BUILD_DIR)/$(SCAN_STAGE).v,$(SCAN_DIR)/$(SCAN_STAGE))
	@exit $$(cat $(SCAN_DIR)/$(SCAN_STAGE)/status)

# A copy of the netlist with one chain cut must fail in the simulation
# itself, on that chain alone.
scan-sim-detects:
	@mkdir -p $(SCAN_DIR)/cut
	@python3 -B scripts/cut_chain.py --netlist $(BUILD_DIR)/$(SCAN_STAGE).v --chain $(SCAN_CUT_CHAIN) $(SCAN_PORTS) \
	  --output $(SCAN_DIR)/cut/netlist.v
	$(call scan_shift,$(SCAN_DIR)/cut/netlist.v,$(SCAN_DIR)/cut/run)
	@if [ "$$(cat $(SCAN_DIR)/cut/run/sim.status)" = 0 ]; then echo "the scan shift passed a cut chain"; exit 1; fi
	@failed=$$(grep -h "^FAIL scan shift: chain" $(SCAN_DIR)/cut/run/sim.log); \
	  if [ "$$failed" != "FAIL scan shift: chain $(SCAN_CUT_CHAIN)" ]; then echo "the scan shift blamed: $$failed"; exit 1; fi
	@echo "detected"

# FOUR-STATE RESET CHECK
# The RTL, and the placed netlist with the kit's cell models, start from X.
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_NETLISTS ?= global_place
XCHECK_FAULT_NAME = $(lastword $(subst ., ,$(XCHECK_FAULT_REGISTER)))

define xcheck_run
	@mkdir -p $(2)
	@start=$$(date +%s); \
	  timeout 600 $(1) > $(2)/sim.log 2>&1; sim_status=$$?; \
	  grep -E "^(xcheck:|PASS|FAIL)" $(2)/sim.log | head -40; \
	  echo "simulation: exit $$sim_status after $$(( $$(date +%s) - start )) s"; \
	  grep -q "^PASS xcheck" $(2)/sim.log && [ $$sim_status = 0 ]; echo $$? > $(2)/status

endef

define xcheck_netlist
	@echo "== four-state check on $(BUILD_DIR)/$(1).v"
	@test -f $(BUILD_DIR)/$(1).v || { echo "FAIL xcheck: no netlist $(BUILD_DIR)/$(1).v"; exit 1; }
	@mkdir -p $(XCHECK_DIR)/$(1)
	@$(CELL_MODELS) $(XCHECK_DIR)/$(1)/cells.v $(BUILD_DIR)/$(1).v > $(XCHECK_DIR)/$(1)/cells.log
	$(call xcheck_run,$(NETLIST_SIM_RUN) --top $(XCHECK_BENCH_TOP) $(XCHECK_BENCH) $(BUILD_DIR)/$(1).v \
	  $(XCHECK_DIR)/$(1)/cells.v $(MACRO_MODELS),$(XCHECK_DIR)/$(1))

endef

xcheck:
	@echo "== four-state check on the RTL"
	$(call xcheck_run,$(SIM_RUN) --top $(XCHECK_BENCH_TOP) $(XCHECK_BENCH) -f $(RTL_LIST) $(MACRO_MODELS) $(RTL_CELL_MODELS),$(XCHECK_DIR)/rtl)
	$(foreach stage,$(XCHECK_NETLISTS),$(call xcheck_netlist,$(stage)))
	@status=0; for run in rtl $(XCHECK_NETLISTS); do \
	  [ "$$(cat $(XCHECK_DIR)/$$run/status)" = 0 ] || { echo "FAIL xcheck on $$run"; status=1; }; done; exit $$status

# An RTL copy in which one register loses its reset, by the block's edit.
xcheck-detects:
	@mkdir -p $(XCHECK_DIR)/fault
	@sed '$(XCHECK_FAULT_EDIT)' $(XCHECK_FAULT_FILE) > $(XCHECK_DIR)/fault/planted.sv
	@if cmp -s $(XCHECK_FAULT_FILE) $(XCHECK_DIR)/fault/planted.sv; then \
	  echo "the fault could not be planted in $(XCHECK_FAULT_FILE)"; exit 1; fi
	@{ echo "// Generated by make xcheck-detects from $(XCHECK_FAULT_FILE) without the reset of $(XCHECK_FAULT_NAME)."; \
	  cat $(XCHECK_DIR)/fault/planted.sv; } > $(XCHECK_DIR)/fault/$(notdir $(XCHECK_FAULT_FILE))
	@{ echo "// Generated by make xcheck-detects from $(RTL_LIST) with a faulty $(notdir $(XCHECK_FAULT_FILE))."; \
	  sed 's|^$(XCHECK_FAULT_FILE)$$|$(XCHECK_DIR)/fault/$(notdir $(XCHECK_FAULT_FILE))|' $(RTL_LIST); } > $(XCHECK_DIR)/fault/files.f
	@grep -q "^$(XCHECK_DIR)/fault/" $(XCHECK_DIR)/fault/files.f || { echo "$(XCHECK_FAULT_FILE) is not in $(RTL_LIST)"; exit 1; }
	@echo "== four-state check on the RTL without the reset of $(XCHECK_FAULT_REGISTER)"
	$(call xcheck_run,$(SIM_RUN) --top $(XCHECK_BENCH_TOP) $(XCHECK_BENCH) -f $(XCHECK_DIR)/fault/files.f $(MACRO_MODELS) $(RTL_CELL_MODELS),$(XCHECK_DIR)/fault)
	@if [ "$$(cat $(XCHECK_DIR)/fault/status)" = 0 ]; then echo "the four-state check passed the planted fault"; exit 1; fi
	@grep -q "^FAIL xcheck: $(XCHECK_FAULT_OUTPUT) unknown" $(XCHECK_DIR)/fault/sim.log || { echo "$(XCHECK_FAULT_OUTPUT) was not found unknown"; exit 1; }
	@echo "detected"

# IDLE POWER RATIO
# Each bench run is simulated once on the RTL, to find its window, and once
# on a copy of the routed netlist, which writes the activity of every net
# in that window. The bench prints the window rounded to the nanosecond, so
# the netlist run is stopped 1 ns after its end. A stopped run exits 1, so
# its log must show the same window and no bench failure instead. Both run
# at the level's core period.
POWER_DIR := $(CHECKS_DIR)/power
POWER_RUNS := idle workload
POWER_CORNERS ?= typical slow
POWER_JUDGED_CORNERS ?= typical
POWER_MIN_ANNOTATED_PCT ?= 95

define power_activity
	@echo "== activity of the bench's $(1) run"
	@timeout 900 $(SIM_RUN) -f $(BENCH_LIST) --top $(BENCH_TOP) +test=$(1) +period_ns=$(BENCH_PERIOD_NS) > $(POWER_DIR)/$(1)_rtl.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/$(1)_rtl.log; echo "FAIL power: the $(1) run fails on the RTL"; exit 1; }
	@grep -h "^FIGURE $(1)_" $(POWER_DIR)/$(1)_rtl.log > $(POWER_DIR)/$(1)_window.txt
	@start=$$(awk '/_start_ns/ {print $$3}' $(POWER_DIR)/$(1)_window.txt); \
	  end=$$(awk '/_end_ns/ {print $$3}' $(POWER_DIR)/$(1)_window.txt); \
	  [ -n "$$start" ] && [ -n "$$end" ] || { echo "FAIL power: the $(1) run printed no window"; exit 1; }; \
	  echo "$(1) window $$start to $$end ns"; began=$$(date +%s); \
	  timeout 1500 $(NETLIST_SIM_RUN) $(BENCH_FILES) $(POWER_DIR)/final.v $(POWER_DIR)/cells.v $(MACRO_MODELS) \
	    --top $(BENCH_TOP) +test=$(1) +period_ns=$(BENCH_PERIOD_NS) --activity $(POWER_DIR)/$(1).saif --activity-scope $(subst /,.,$(POWER_SCOPE)) \
	    --activity-from $$((start * 1000)) -timeout $$(((end + 1) * 1000)) > $(POWER_DIR)/$(1)_netlist.log 2>&1; \
	  echo "netlist simulation: exit $$? after $$(( $$(date +%s) - began )) s"; \
	  grep -h "^FIGURE $(1)_" $(POWER_DIR)/$(1)_netlist.log | cmp -s - $(POWER_DIR)/$(1)_window.txt \
	    || { echo "FAIL power: the netlist's $(1) window differs from the RTL's"; exit 1; }; \
	  ! grep -h "BENCH FAIL" $(POWER_DIR)/$(1)_netlist.log || { echo "FAIL power: the $(1) run fails on the netlist"; exit 1; }; \
	  echo $$((end - start)) > $(POWER_DIR)/$(1)_window_ns.txt

endef

POWER_ENV = POWER_JUDGED=1 POWER_SCOPE=$(POWER_SCOPE) POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) \
  POWER_DB=$(POWER_DIR)/final.odb POWER_SPEF=$(POWER_DIR)/final.spef \
  POWER_IDLE_WINDOW_NS=$$(cat $(POWER_DIR)/idle_window_ns.txt) POWER_WORKLOAD_WINDOW_NS=$$(cat $(POWER_DIR)/workload_window_ns.txt)
POWER_CMD = $(PNR_EXE) -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/power_ratio.tcl

power-ratio:
	@mkdir -p $(POWER_DIR)
	@for view in final.v final.odb final.spef; do \
	  test -f $(BUILD_DIR)/$$view || { echo "FAIL power: no $(BUILD_DIR)/$$view"; exit 1; }; \
	  cp $(BUILD_DIR)/$$view $(POWER_DIR)/$$view; done
	@$(CELL_MODELS) $(POWER_DIR)/cells.v $(POWER_DIR)/final.v
	$(foreach run,$(POWER_RUNS),$(call power_activity,$(run)))
	@status=0; for corner in $(POWER_CORNERS); do \
	  echo "== power at the $$corner corner"; \
	  judged=0; case " $(POWER_JUDGED_CORNERS) " in *" $$corner "*) judged=1;; esac; \
	  $(POWER_ENV) POWER_CORNER=$$corner POWER_JUDGED=$$judged POWER_REPORT=$(POWER_DIR)/power_ratio_$$corner.rpt \
	    POWER_IDLE_ACTIVITY=$(POWER_DIR)/idle.saif POWER_WORKLOAD_ACTIVITY=$(POWER_DIR)/workload.saif \
	    $(POWER_CMD) > $(POWER_DIR)/power_$$corner.log 2>&1 || status=1; \
	  grep -h -E "^(run|idle|workload|note|ratio_pct|PASS|FAIL|INFO|Error)" $(POWER_DIR)/power_$$corner.log; \
	done; exit $$status

# A missing activity file, one whose scope names nothing in the block, and
# a limit below the measured ratio must each fail.
power-ratio-detects:
	@test -f $(POWER_DIR)/workload.saif || { echo "run power-ratio first"; exit 1; }
	@echo "== power with a missing idle activity file"
	@if $(POWER_ENV) POWER_CORNER=typical POWER_REPORT=$(POWER_DIR)/detect_missing.rpt \
	    POWER_IDLE_ACTIVITY=$(POWER_DIR)/missing.saif POWER_WORKLOAD_ACTIVITY=$(POWER_DIR)/workload.saif \
	    $(POWER_CMD) > $(POWER_DIR)/detect_missing.log 2>&1; then \
	  echo "the power check passed without idle activity"; exit 1; fi
	@grep -h "^FAIL" $(POWER_DIR)/detect_missing.log
	@grep -q "^FAIL activity of idle: no activity file" $(POWER_DIR)/detect_missing.log || exit 1
	@echo "== power with activity under a foreign scope"
	@if $(POWER_ENV) POWER_SCOPE=$(POWER_FOREIGN_SCOPE) POWER_CORNER=typical POWER_REPORT=$(POWER_DIR)/detect_scope.rpt \
	    POWER_IDLE_ACTIVITY=$(POWER_DIR)/idle.saif POWER_WORKLOAD_ACTIVITY=$(POWER_DIR)/workload.saif \
	    $(POWER_CMD) > $(POWER_DIR)/detect_scope.log 2>&1; then \
	  echo "the power check passed activity that annotates nothing"; exit 1; fi
	@grep -h "^FAIL" $(POWER_DIR)/detect_scope.log
	@grep -q "^FAIL activity of workload reaches" $(POWER_DIR)/detect_scope.log || exit 1
	@echo "== power against a limit of 1%"
	@if $(POWER_ENV) POWER_LIMIT_PCT=1 POWER_CORNER=typical POWER_REPORT=$(POWER_DIR)/detect_limit.rpt \
	    POWER_IDLE_ACTIVITY=$(POWER_DIR)/idle.saif POWER_WORKLOAD_ACTIVITY=$(POWER_DIR)/workload.saif \
	    $(POWER_CMD) > $(POWER_DIR)/detect_limit.log 2>&1; then \
	  echo "the power check passed a ratio over its limit"; exit 1; fi
	@grep -h "^FAIL" $(POWER_DIR)/detect_limit.log
	@grep -q "^FAIL idle_ratio" $(POWER_DIR)/detect_limit.log || exit 1
	@echo "detected"

# CHIP TOP
# A part (PART_PREFIX) must elaborate in one chip beside the released block
# (CHIP_TOP holds both). The released block is a copy of the released RTL
# with PART_NEIGHBOUR_PATCHES applied; the fault is the part's copy with its
# prefix left off. The simulator only warns of a module declared twice and
# keeps the last, so that warning fails the check.
.PHONY: check-chip-top check-chip-top-detects
CHIP_DIR := $(BUILD_DIR)/chip
CHIP_ELAB = $(SIM_EXE) elab --top $(CHIP_TOP_MODULE) $(MACRO_MODELS) $(addprefix -v ,$(RTL_CELL_MODELS)) $(CHIP_TOP)
CHIP_DUPLICATE := is declared twice

# $(1): folder; $(2): set for the part's copy, which takes prefix $(3)
define chip_copy
	@rm -rf $(1) && mkdir -p $(1)
	@for file in $(ECO_COPIED); do mkdir -p $(1)/$$(dirname $$file) && cp $$file $(1)/$$file; done
	@for patch_file in $(PART_NEIGHBOUR_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 --fuzz=0 -d $(1) < $$patch_file || { echo "$$patch_file does not apply"; exit 1; }; done
	@sed 's|^rtl/|$(1)/rtl/|' $(1)/$(RELEASED_LIST) > $(1)/files.f
	$(if $(2),@python3 -B scripts/part_copy.py --prefix "$(3)" --base-top $(PART_BASE_TOP) --top $(TOP) \
	  $(addprefix --parameter ,$(PART_PARAMETERS)) --note "for the chip-top check" $(1)/rtl/*.sv > /dev/null)
endef

check-chip-top: $(RTL_LIST)
	$(call chip_copy,$(CHIP_DIR)/released)
	@echo "== chip top with $(PART_BASE_TOP) and $(TOP)"
	@$(CHIP_ELAB) -f $(CHIP_DIR)/released/files.f -f $(RTL_LIST) > $(CHIP_DIR)/elab.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -q "$(CHIP_DUPLICATE)" $(CHIP_DIR)/elab.log; then \
	    grep -v "has no time unit" $(CHIP_DIR)/elab.log | head -20; echo "FAIL chip top: exit $$status"; exit 1; fi
	@echo "PASS chip top: $(CHIP_TOP_MODULE) elaborates with both parts, no module declared twice"

check-chip-top-detects: $(RTL_LIST)
	$(call chip_copy,$(CHIP_DIR)/released)
	$(call chip_copy,$(CHIP_DIR)/unprefixed,part,)
	@echo "== chip top with the part's prefix left off"
	@$(CHIP_ELAB) -f $(CHIP_DIR)/released/files.f -f $(CHIP_DIR)/unprefixed/files.f > $(CHIP_DIR)/elab_unprefixed.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -q "$(CHIP_DUPLICATE)" $(CHIP_DIR)/elab_unprefixed.log; then \
	    echo "the chip-top check passed a part without its prefix"; exit 1; fi
	@grep -h "$(CHIP_DUPLICATE)" $(CHIP_DIR)/elab_unprefixed.log | head -3
	@echo "detected"

.DEFAULT_GOAL := $(checks_default_goal)
