# Rules read here must not become the default goal, so the goal that stood
# before this file is put back at its end.
handoff_default_goal := $(.DEFAULT_GOAL)

.PHONY: check-handoff check-handoff-detects

# HAND-OFF VIEWS AS THE CHIP READS THEM
# The check reads whatever the hand-off folder holds and builds nothing, so
# a missing view fails it instead of starting the flow.
HANDOFF_CHECK_DIR := $(BUILD_DIR)/checks/handoff
HANDOFF_CHECK_CORNERS ?= slow typical fast
HANDOFF_SHIFT_CORNERS ?= slow fast
HANDOFF_TOLERANCE_PS ?= 2
HANDOFF_TOLERANCE_PCT ?= 1

HANDOFF_TIME_LIMIT ?= 600
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WRAPPER_SDC=$(HANDOFF_WRAPPER_SDC) HANDOFF_CLOCKS="$(HANDOFF_CLOCKS)"
HANDOFF_TIMING = timeout $(HANDOFF_TIME_LIMIT) $(PNR_CMD) scripts/handoff_timing.tcl
HANDOFF_COMPARE = HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) HANDOFF_TOLERANCE_PCT=$(HANDOFF_TOLERANCE_PCT) \
  tclsh scripts/handoff_compare.tcl
HANDOFF_SUMMARY = ^(largest|PASS|FAIL)

# Runs one timing session of view $(1) at corner $(2) into folder $(3),
# with settings $(4), and sets status to 1 if it fails or runs out of time.
define handoff_session
$(HANDOFF_ENV) HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) HANDOFF_CHECK_DIR=$(3) $(4) $(HANDOFF_TIMING) \
  > $(3)/$(1)_$(2).log 2>&1 || status=1; grep -h -E "^(handoff:|Error|\[ERROR)" $(3)/$(1)_$(2).log
endef

# The block's own figures count from its pins, so its constraints are read
# without their driving cells, as for the timing models.
check-handoff:
	@rm -rf $(HANDOFF_CHECK_DIR)/views && mkdir -p $(HANDOFF_CHECK_DIR)/views
	@for mode in "" _shift; do \
	  test -s $(HANDOFF_DIR)/$(TOP)$$mode.sdc || { echo "FAIL hand-off views: no $(HANDOFF_DIR)/$(TOP)$$mode.sdc"; exit 1; }; \
	  grep -v "^[[:space:]]*set_driving_cell" $(HANDOFF_DIR)/$(TOP)$$mode.sdc > $(HANDOFF_CHECK_DIR)/views/block$$mode.sdc; \
	done
	@status=0; views=$(HANDOFF_CHECK_DIR)/views; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  $(call handoff_session,netlist,$$corner,$$views,HANDOFF_PORTS="$(HANDOFF_CHECK_PORTS)" HANDOFF_BLOCK_SDC=$$views/block.sdc); \
	  $(call handoff_session,model,$$corner,$$views,HANDOFF_PORTS="$(HANDOFF_CHECK_PORTS)" \
	    HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(TOP)_$$corner.lib); \
	done; \
	for corner in $(HANDOFF_SHIFT_CORNERS); do \
	  $(call handoff_session,shift,$$corner,$$views,HANDOFF_PORTS="$(HANDOFF_SHIFT_PORTS)" HANDOFF_BLOCK_SDC=$$views/block_shift.sdc); \
	done; \
	timeout $(HANDOFF_TIME_LIMIT) $(KLAYOUT) -zz -rd gds_file=$(HANDOFF_DIR)/$(TOP).gds -rd lef_file=$(HANDOFF_DIR)/$(TOP).lef -rd top=$(TOP) \
	  -r scripts/handoff_gds.py > $$views/gds.log 2>&1 || status=1; tail -n 3 $$views/gds.log; \
	HANDOFF_CHECK_DIR=$$views HANDOFF_CORNERS="$(HANDOFF_CHECK_CORNERS)" HANDOFF_SHIFT_CORNERS="$(HANDOFF_SHIFT_CORNERS)" \
	  HANDOFF_REPORT=$(REPORT_DIR)/handoff_views.rpt $(HANDOFF_COMPARE) > $$views/compare.log 2>&1 || status=1; \
	grep -h -E "$(HANDOFF_SUMMARY)|^Error|^can't|^no " $$views/compare.log; \
	echo "table in $(REPORT_DIR)/handoff_views.rpt"; exit $$status

# PLANTED FAULTS
# Each case is compared with the block's figures of the last check-handoff:
# the slow view with the setup of one input moved by 10 ps; a fast view
# written with the slow corner loaded as well, which needs the routed
# database; the slow view in place of the fast one; a missing fast view; and
# a block report with a line that the parser does not know.
HANDOFF_DETECT_DIR := $(HANDOFF_CHECK_DIR)/detect

# Compares the reports in folder $(1) at corners $(2).
define handoff_detect_compare
HANDOFF_CHECK_DIR=$(1) HANDOFF_CORNERS="$(2)" HANDOFF_SHIFT_CORNERS= HANDOFF_REPORT=$(1)/compare.rpt \
  $(HANDOFF_COMPARE) > $(1)/compare.log 2>&1; true
endef

# Fails unless the comparison in folder $(1) failed and named $(2) with a
# line that matches $(3).
define handoff_expect
	@if grep -q "^PASS" $(1)/compare.log; then echo "the hand-off check passed $(2)"; exit 1; fi
	@grep -h -E "$(HANDOFF_SUMMARY)" $(1)/compare.log | head -n 4
	@grep -q -E "$(3)" $(1)/compare.log || { echo "the hand-off check did not name $(2)"; exit 1; }
	@echo "detected"
endef

check-handoff-detects:
	@for corner in slow fast; do test -s $(HANDOFF_CHECK_DIR)/views/netlist_$$corner.rpt \
	  -a -s $(HANDOFF_CHECK_DIR)/views/model_$$corner.rpt || { echo "run check-handoff first"; exit 1; }; done
	@rm -rf $(HANDOFF_DETECT_DIR) && mkdir -p $(addprefix $(HANDOFF_DETECT_DIR)/,arc two_corners corners missing line)
	@echo "== slow view with the setup of $(HANDOFF_FAULT_INPUT) moved by 10 ps"
	@python3 -B tests/handoff/edit_arc.py --liberty $(HANDOFF_DIR)/$(TOP)_slow.lib --pin $(HANDOFF_FAULT_INPUT) \
	  --timing-type setup_rising --shift 10 --output $(HANDOFF_DETECT_DIR)/arc/$(TOP)_slow.lib
	@folder=$(HANDOFF_DETECT_DIR)/arc; \
	$(call handoff_session,model,slow,$$folder,HANDOFF_PORTS="$(HANDOFF_CHECK_PORTS)" HANDOFF_LIBERTY=$$folder/$(TOP)_slow.lib); \
	cp $(HANDOFF_CHECK_DIR)/views/netlist_slow.rpt $$folder/; \
	$(call handoff_detect_compare,$$folder,slow)
	$(call handoff_expect,$(HANDOFF_DETECT_DIR)/arc,an edited arc,^FAIL slow $(HANDOFF_FAULT_INPUT) setup rise)
	@test $$(grep -c "^FAIL" $(HANDOFF_DETECT_DIR)/arc/compare.log) = 1 || { echo "the edited arc failed other figures too"; exit 1; }
	@echo "== fast view written with both corners loaded"
	@test -f $(BUILD_DIR)/final.odb || { echo "no $(BUILD_DIR)/final.odb to write a view from"; exit 1; }
	@folder=$(HANDOFF_DETECT_DIR)/two_corners; \
	HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_DETECT_VIEW_DIR=$$folder $(PNR_CMD) tests/handoff/two_corners.tcl \
	  > $$folder/write.log 2>&1 || { tail -n 5 $$folder/write.log; exit 1; }; \
	$(call handoff_session,model,fast,$$folder,HANDOFF_PORTS="$(HANDOFF_CHECK_PORTS)" HANDOFF_LIBERTY=$$folder/$(TOP)_fast.lib); \
	cp $(HANDOFF_CHECK_DIR)/views/netlist_slow.rpt $(HANDOFF_CHECK_DIR)/views/netlist_fast.rpt \
	  $(HANDOFF_CHECK_DIR)/views/model_slow.rpt $$folder/; \
	$(call handoff_detect_compare,$$folder,slow fast)
	$(call handoff_expect,$(HANDOFF_DETECT_DIR)/two_corners,a view written with both corners loaded,^FAIL fast view's minimum period at $(firstword $(HANDOFF_CLOCKS)))
	@echo "== slow view read as the fast one"
	@folder=$(HANDOFF_DETECT_DIR)/corners; \
	$(call handoff_session,model,fast,$$folder,HANDOFF_PORTS="$(HANDOFF_CHECK_PORTS)" HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(TOP)_slow.lib); \
	cp $(HANDOFF_CHECK_DIR)/views/netlist_slow.rpt $(HANDOFF_CHECK_DIR)/views/netlist_fast.rpt \
	  $(HANDOFF_CHECK_DIR)/views/model_slow.rpt $$folder/; \
	$(call handoff_detect_compare,$$folder,slow fast)
	$(call handoff_expect,$(HANDOFF_DETECT_DIR)/corners,a slow clock-to-output in the fast view,^FAIL fast view's clock-to-output at $(HANDOFF_FAULT_OUTPUT))
	@echo "== fast view missing"
	@folder=$(HANDOFF_DETECT_DIR)/missing; \
	$(call handoff_session,model,fast,$$folder,HANDOFF_PORTS="$(HANDOFF_CHECK_PORTS)" HANDOFF_LIBERTY=$$folder/$(TOP)_fast.lib); \
	cp $(HANDOFF_CHECK_DIR)/views/netlist_fast.rpt $$folder/; \
	$(call handoff_detect_compare,$$folder,fast)
	$(call handoff_expect,$(HANDOFF_DETECT_DIR)/missing,a missing view,^FAIL fast: no report)
	@echo "== block report with a line of unknown form"
	@folder=$(HANDOFF_DETECT_DIR)/line; \
	sed '0,/clock reconvergence pessimism/s//clock latency adjustment/' $(HANDOFF_CHECK_DIR)/views/netlist_slow.rpt > $$folder/netlist_slow.rpt; \
	cp $(HANDOFF_CHECK_DIR)/views/model_slow.rpt $$folder/; \
	$(call handoff_detect_compare,$$folder,slow)
	$(call handoff_expect,$(HANDOFF_DETECT_DIR)/line,a line of unknown form,'clock latency adjustment' not understood)

.DEFAULT_GOAL := $(handoff_default_goal)
