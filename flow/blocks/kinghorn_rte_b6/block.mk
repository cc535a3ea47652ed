# THE SIX-BANK PART
# Release 1.1's function (the released RTL and bench with the first ECO's
# patch) at NUM_BANKS = 6, 1,536 connections, as a part of its own: every
# module of the copy carries the part's prefix and the top is
# kinghorn_rte_b6 (doc/plan.rst, Six-bank part). It has its own outline,
# floorplan, pins and grid. Settings are fixed here (:=), so that values
# that a calling make exports for another level do not reach this one.
BLOCK_TOP := kinghorn_rte_b6
RELEASED_LIST := rtl/files.f
RELEASED_BENCH_LIST := tb/bench.f
SOURCE_PATCH := eco/kinghorn_rte_eco1.patch parts/kinghorn_rte_b6_bench.patch eco/answer_floor.patch
SDC := constraints/kinghorn_rte.sdc
SIGNOFF_CONFIG := signoff/kinghorn_rte_b6.toml
MODEL_DIR := formal
LEVEL_FLOW_SOURCES = $(FLOW_LIB)/variant.tcl

# PART
PART_BASE_TOP := kinghorn_rte
PART_PREFIX := kinghorn_rte_b6_
PART_PARAMETERS := NUM_BANKS=6
PART_BENCHES := tests/scan/scan_shift_tb.sv tests/xcheck/xcheck_tb.sv

# BENCH
BENCH_SCRIPT := tests/run_bench.sh
BENCH_TOP := kinghorn_rte_b6_tb
BENCH_PERIOD_NS := 1.12
MACRO_MODELS := $(wildcard models/*.v)
OWN_BENCH_RUNS :=

# The walker's catch-up by list order: release 1.1's engine at eight banks
# at the block's and the speed grade's core period, and this part.
WALKER_LAG_RUNS := banks8:1.12 banks8:1.00 part:1.12

# LIMITS OF THE OWN CHECKS
SKEW_LIMIT_PS := 80
CLOCK_SLEW_LIMIT_PS := 60
SLVT_LIMIT_PCT := 35
UTILISATION_PCT := 52
RC_LIMIT_PCT := 5
MARGIN_LIMIT_PS := 30
MARGIN_ENDPOINTS := 500
POWER_LIMIT_PCT := 15
HOLD_CELL_LIMIT := 1800

# FLOORPLAN CHECK
FLOORPLAN_FAULTS := tests/cases/floorplan_faults_b6.tcl
FLOORPLAN_FAULT_ITEMS := utilisation pin_side macro_orientation routing_layers spares scan_chains
FLOORPLAN_CHECK_STAGES := floorplan global_place final

# RESET ASSERTION
RESET_PLANT_SYNC := u_core_reset

# SCAN SHIFT
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_BENCH_TOP := kinghorn_rte_b6_scan_shift_tb
SCAN_CUT_CHAIN := 3

# FOUR-STATE RESET CHECK
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
XCHECK_BENCH_TOP := kinghorn_rte_b6_xcheck_tb
XCHECK_FAULT_FILE := rtl/rte_rtx_out.sv
XCHECK_FAULT_EDIT := /if (rst) begin/,/end else begin/{/head_valid_q <= 1.b0;/d}
XCHECK_FAULT_REGISTER := u_rtx_out.head_valid_q
XCHECK_FAULT_OUTPUT := rtx_valid

# IDLE POWER RATIO
POWER_SCOPE := kinghorn_rte_b6_tb/dut
POWER_FOREIGN_SCOPE := kinghorn_rte_b6_tb/ahb

# EQUIVALENCE
LEC_CLOCKS := core_clk fab_clk
LEC_CONSTANTS := scan_en=0 scan_mode=0
LEC_REMOVED_PORTS := scan_out
LEC_FAULT_REGISTER := u_host.hrdata_q[0]

# HAND-OFF VIEWS
HANDOFF_CHECK_PORTS := ack_valid ack_data[0] ack_data[64] ack_ready \
  send_valid send_data[58] send_ready send_time[0] send_time[23] \
  rtx_ready rtx_valid rtx_data[0] cpl_ready cpl_valid cpl_data[0] \
  ahb_hsel ahb_haddr[2] ahb_hwdata[31] ahb_hreadyout ahb_hrdata[0] ahb_hresp \
  scan_in[0] scan_in[7] scan_out[0] scan_out[7]
HANDOFF_SHIFT_PORTS := scan_in[0] scan_in[7] scan_out[0] scan_out[7]
HANDOFF_WRAPPER_SDC := tests/handoff/chip_top.sdc
HANDOFF_CLOCKS := core_clk 1120 10000 fab_clk 2500 10000
HANDOFF_FAULT_INPUT := ack_valid
HANDOFF_FAULT_OUTPUT := ack_ready

ECO_LEVELS :=

# CHIP TOP
# A chip holds this part beside release 1.1's eight-bank block.
CHIP_TOP := tests/chip_top/chip_top.sv
CHIP_TOP_MODULE := chip_top
PART_NEIGHBOUR_PATCHES := eco/kinghorn_rte_eco1.patch

# STAGE MARGINS
# Every stage that repairs, global route and the ECO included, against the
# whole sign-off run's extraction of this level (doc/flow.rst, Margins by
# stage): files of each stage, and the key of its margins in the setup.
MARGIN_RULE_STAGES := place=place cts=cts route_repaired=route eco=eco
MARGIN_SIGNOFF_DIR := build/signoff/kinghorn_rte_b6/parasitics
