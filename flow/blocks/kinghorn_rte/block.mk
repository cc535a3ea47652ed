# SOURCES
# The released lists stay fixed: an ECO level builds from patched copies.
RELEASED_LIST := rtl/files.f
RELEASED_BENCH_LIST := tb/bench.f
RTL_LIST ?= $(RELEASED_LIST)
SDC ?= constraints/kinghorn_rte.sdc
SIGNOFF_CONFIG := signoff/kinghorn_rte.toml
MODEL_DIR := formal

# BENCH
BENCH_SCRIPT := tests/run_bench.sh
BENCH_TOP ?= kinghorn_rte_tb
BENCH_LIST ?= $(RELEASED_BENCH_LIST)
# The bench's own files, without the RTL, for runs on a netlist.
BENCH_FILES = $(shell grep -E '^tb/' $(BENCH_LIST))
MACRO_MODELS := $(wildcard models/*.v)
OWN_BENCH_RUNS := banks7

# LIMITS OF THE OWN CHECKS
# Requirements and sign-off limits, each of which make can override.
SKEW_LIMIT_PS ?= 80
CLOCK_SLEW_LIMIT_PS ?= 60
SLVT_LIMIT_PCT ?= 35
UTILISATION_PCT ?= 52
RC_LIMIT_PCT ?= 5
MARGIN_LIMIT_PS ?= 30
MARGIN_ENDPOINTS ?= 500
POWER_LIMIT_PCT ?= 15
HOLD_CELL_LIMIT ?= 1800                  # half the hold cells of layout r18

# FLOORPLAN CHECK
FLOORPLAN_FAULTS := tests/cases/floorplan_faults.tcl
FLOORPLAN_FAULT_ITEMS := utilisation pin_side macro_orientation routing_layers scan_chains

# RESET ASSERTION
RESET_PLANT_SYNC := u_core_reset

# SCAN SHIFT
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_BENCH_TOP := scan_shift_tb
SCAN_CUT_CHAIN ?= 3

# FOUR-STATE RESET CHECK
# The planted fault takes the reset of the retransmit queue's head valid
# flag out of a copy of the RTL, which leaves rtx_valid unknown.
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
XCHECK_BENCH_TOP := xcheck_tb
XCHECK_FAULT_FILE := rtl/rte_rtx_out.sv
XCHECK_FAULT_EDIT := /if (rst) begin/,/end else begin/{/head_valid_q <= 1.b0;/d}
XCHECK_FAULT_REGISTER := u_rtx_out.head_valid_q
XCHECK_FAULT_OUTPUT := rtx_valid

# IDLE POWER RATIO
POWER_SCOPE := kinghorn_rte_tb/dut
POWER_FOREIGN_SCOPE := kinghorn_rte_tb/ahb

# EQUIVALENCE
# The scan outputs are left out, and the planted fault inverts one bit of
# the AHB read data.
LEC_CLOCKS := core_clk fab_clk
LEC_CONSTANTS := scan_en=0 scan_mode=0
LEC_REMOVED_PORTS := scan_out
LEC_FAULT_REGISTER := u_host.hrdata_q[0]

# HAND-OFF VIEWS
# Ports compared per interface, the clocks with their periods in the
# functional and shift modes, and the pins of the planted faults.
HANDOFF_CHECK_PORTS ?= ack_valid ack_data[0] ack_data[64] ack_ready \
  send_valid send_data[58] send_ready send_time[0] send_time[23] \
  rtx_ready rtx_valid rtx_data[0] cpl_ready cpl_valid cpl_data[0] \
  ahb_hsel ahb_haddr[2] ahb_hwdata[31] ahb_hreadyout ahb_hrdata[0] ahb_hresp \
  scan_in[0] scan_in[7] scan_out[0] scan_out[7]
HANDOFF_SHIFT_PORTS ?= scan_in[0] scan_in[7] scan_out[0] scan_out[7]
HANDOFF_WRAPPER_SDC ?= tests/handoff/chip_top.sdc
HANDOFF_CLOCKS := core_clk 1120 10000 fab_clk 2500 10000
HANDOFF_FAULT_INPUT := ack_valid
HANDOFF_FAULT_OUTPUT := ack_ready

# ECO LEVELS
# Functional changes made on the released layout; each has its patch,
# layout script and sign-off configuration under its level's name.
ECO_LEVELS := eco1 eco3
ECO_SHIPPED := eco3

# Where each change lies: the module that holds it, that module's files, and
# the registers whose inputs it changes.
eco1_MODULE := rte_regs
eco1_MODULE_FILES := rte_regs.sv rte_sync.sv rte_clock_gate.sv
eco1_REGISTERS := lag_max_q
eco1_MODULE_PERIOD := 1120                # ps, the core clock

# eco3 (release 1.5) mends the crossing's answer under a core reset and caps
# the filing floor, on release 1.1's routed database (eco1), whose DEF has
# this MD5. Its RTL and bench patch and its script serve every level that
# ships; its sign-off is the configuration of the level it replaces.
eco3_START := eco1
eco3_START_MD5 := 95a6c36cadf326a7e6237fe1f1e11459
eco3_PATCH := eco/answer_floor.patch
eco3_SCRIPT := eco/answer_floor.tcl
eco3_TOP_LAYER := M5
eco3_PICTURE_AREA := 88 0 132 44
eco3_SIGNOFF := signoff/kinghorn_rte_eco1.toml
eco3_CI_FAULTS := 1

# SPEED GRADES
# New layouts of a release at another core clock, each a block folder of
# its own; make signoff and CI run them after the released levels.
SPEED_GRADES := kinghorn_rte_1ghz

# PARTS
# Other products built from a released block's RTL as parts of their own,
# each a block folder; make signoff and CI run them after the speed grades.
PARTS := kinghorn_rte_b6

# The bench's core period, in ns.
BENCH_PERIOD_NS ?= 1.12
