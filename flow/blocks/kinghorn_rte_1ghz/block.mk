# THE 1.00 NS SPEED GRADE
# Release 1.1's function (the released RTL and bench with the first ECO's
# patch) laid out anew for core_clk at 1.00 ns, in the outline, pins and
# grid of release 1.0. Settings are fixed here (:=), so that values that a
# calling make exports for another level do not reach this one.
BLOCK_TOP := kinghorn_rte
RELEASED_LIST := rtl/files.f
RELEASED_BENCH_LIST := tb/bench.f
SOURCE_PATCH := eco/kinghorn_rte_eco1.patch
SDC := constraints/kinghorn_rte_1ghz.sdc
SIGNOFF_CONFIG := signoff/kinghorn_rte_1ghz.toml
MODEL_DIR := formal
LEVEL_FLOW_SOURCES = $(FLOW_LIB)/variant.tcl $(BLOCK_DIR)/pins.tcl

# The released layout that this one replaces: its DEF gave the pins, and
# sign-off compares the pins, their order and the outline with it.
START_DESIGN := kinghorn_rte
START_MAKE_ARGS := DESIGN=kinghorn_rte ECO= RTL_LIST=rtl/files.f BENCH_LIST=tb/bench.f SDC=constraints/kinghorn_rte.sdc BENCH_PERIOD_NS=1.12

# BENCH
BENCH_SCRIPT := tests/run_bench.sh
BENCH_TOP := kinghorn_rte_tb
BENCH_PERIOD_NS := 1.00
PIN_FAULT_PORT := ack_valid
MACRO_MODELS := $(wildcard models/*.v)
OWN_BENCH_RUNS := banks7

# LIMITS OF THE OWN CHECKS
SKEW_LIMIT_PS := 80
CLOCK_SLEW_LIMIT_PS := 60
SLVT_LIMIT_PCT := 35
UTILISATION_PCT := 52
RC_LIMIT_PCT := 5
MARGIN_LIMIT_PS := 30
MARGIN_ENDPOINTS := 500
POWER_LIMIT_PCT := 15
HOLD_CELL_LIMIT := 1800                  # half the hold cells of layout r18

# FLOORPLAN CHECK
FLOORPLAN_FAULTS := tests/cases/floorplan_faults_1ghz.tcl
FLOORPLAN_FAULT_ITEMS := utilisation pin_side macro_orientation routing_layers spares scan_chains
FLOORPLAN_CHECK_STAGES := floorplan global_place final

# RESET ASSERTION
RESET_PLANT_SYNC := u_core_reset

# SCAN SHIFT
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_BENCH_TOP := scan_shift_tb
SCAN_CUT_CHAIN := 3

# FOUR-STATE RESET CHECK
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
HANDOFF_WRAPPER_SDC := tests/handoff/chip_top_1ghz.sdc
HANDOFF_CLOCKS := core_clk 1000 10000 fab_clk 2500 10000
HANDOFF_FAULT_INPUT := ack_valid
HANDOFF_FAULT_OUTPUT := ack_ready

# ECO LEVELS
# eco2 (release 1.3) changes TIME_INC's reset value by rewiring spare cells
# on this grade's released routed database (metal only, wires on M4 and
# below). Its start must be that layout, whose DEF has this MD5.
ECO_LEVELS := eco2 eco3
ECO_SHIPPED := eco3
eco2_STAGE := metal
eco2_TOP_LAYER := M4
eco2_START_MD5 := 3fd3da33d22039d65fb26819ec9c4304
# test=time_base never writes TIME_INC and checks the time base from reset.
# Sign-off's bench takes twelve runs at most, all of them released ones, so
# this run goes with make bench, the own checks and CI.
eco2_BENCH_RUNS := test=time_base
eco2_SPARES_USED := 16
eco2_SPARE_FAULTS := tests/cases/eco2_spare_faults.tcl
eco2_PICTURE_AREA := 60 10 145 95
eco2_CI_FAULTS := 1
eco2_SCRIPT_FAULTS := tests/cases/eco2_wrong_address.patch tests/cases/eco2_wrong_tap.patch

# eco3 (release 1.5) is release 1.1's eco3 on this grade's release 1.3
# layout (eco2), whose DEF has this MD5; eco2's spare cells stay in use.
eco3_START := eco2
eco3_START_MD5 := b4b285e0811dea5d827b1e496db47664
eco3_PATCH := eco/answer_floor.patch
eco3_SCRIPT := eco/answer_floor.tcl
eco3_TOP_LAYER := M5
eco3_PICTURE_AREA := 66 18 132 102
eco3_SIGNOFF := signoff/kinghorn_rte_1ghz_eco2.toml
eco3_BENCH_RUNS := test=time_base
eco3_SPARES_USED := 16
eco3_CI_FAULTS := 1
eco3_START_CHECKS := check-floorplan check-spares-detects check-eco-detects

# STAGE MARGINS
# Every stage that repairs, global route and the ECO included, against the
# whole sign-off run's extraction of this level (doc/flow.rst, Margins by
# stage): files of each stage, and the key of its margins in the setup.
MARGIN_RULE_STAGES := place=place cts=cts route_repaired=route eco=eco
MARGIN_SIGNOFF_DIR := build/signoff/kinghorn_rte_1ghz/parasitics
