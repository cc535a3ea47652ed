# DESIGN
set design(top) kinghorn_rte_b6
set design(macros) {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28}

# CELLS
set design(vts) {RVT LVT SLVT}              ;# the first gives flops and clock cells
set design(synth_vts) {RVT LVT}
set design(slvt_share_max) 0.35
set design(clock_buffers) {BUFx4 BUFx8 BUFx12f BUFx16f}
set design(port_buffer) BUFx2
set design(tap) {TAPCELL R}
set design(scan_map) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# FLOORPLAN
set floorplan(site) asap7sc7p5t
set floorplan(utilisation) 0.52
set floorplan(aspect) 1.5

# Outline frozen at this part's first synthesis (18,728 cells): the size that
# 52% gave, die 217.242 x 146.070 um.
set floorplan(core_size) {212.922 141.75}

set floorplan(core_margin) 2.16
set floorplan(macro_halo) 1.0
set floorplan(macro_gap) 0.216              ;# between abutting macros, over the M4 spacing
set floorplan(channel_min) 18.0
set floorplan(tap_distance) 25.0

# Bank columns stand on either side of a logic band that runs north to
# south, each with its state macro below its bitmap macro, top-aligned over a
# strip along the south edge for the pins (doc/plan.rst, Six-bank part).
set floorplan(stack) {state bitmap}
set floorplan(band_min) 36.0
set floorplan(south_pin_reach) 30.0            ;# beyond each side of the band

# SPARE CELLS
# Release 1.2's cluster with a third OR-type gate (OR3). The spare flops are
# clocked behind the cluster's own clock gate, whose enable is tied low, so
# they draw no clock power until a metal change ties it high. Each cluster
# also holds a buffer on the synchronised core reset (active low, as the
# bypass gate drives it) with its output free: a change takes the reset from
# that buffer's pin on M1, and core_rst from the cluster's inverter.
set spares(cluster) {
  INVx2_ASAP7_75t_R 2  BUFx4_ASAP7_75t_R 1  NAND2xp5_ASAP7_75t_R 1  NOR2xp33_ASAP7_75t_R 1
  NOR3xp33_ASAP7_75t_R 1  AND2x2_ASAP7_75t_R 1  OR2x2_ASAP7_75t_R 1  OR3x1_ASAP7_75t_R 1
  AND3x1_ASAP7_75t_R 2  AND5x1_ASAP7_75t_R 2  AO22x1_ASAP7_75t_R 1  XOR2xp5_ASAP7_75t_R 1
  DFFASRHQNx1_ASAP7_75t_R 2
}
set spares(clock) core_clk
set spares(clock_pins) {CLK}
set spares(tie_high_pins) {SETN RESETN}
set spares(clock_gate) {ICGx1_ASAP7_75t_R CLK GCLK}
set spares(reset_tap) {BUFx2_ASAP7_75t_R u_core_reset.u_bypass Y}
set spares(pitch) {24.0 23.5}

# PINS
set pins(west) {ack_*}
set pins(east) {send_* rtx_*}
set pins(south) {cpl_* ahb_* core_clk core_rst_n fab_clk fab_rst_n scan_*}
set pins(horizontal_layer) M4
set pins(vertical_layer) M5

# POWER
set power(rail_width) 0.018
set power(M5) {width 0.12 spacing 0.072 pitch 5.4 offset 1.08}
set power(M6) {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
set power(M7) {width 0.544 spacing 0.128 pitch 10.8 offset 5.4}  ;# pitch halved for the drop at the wheel macros
set power(M8) {width 1.6 spacing 1.0 pitch 21.6 offset 8.1}
set power(M9) {width 1.6 spacing 1.0 pitch 21.6 offset 10.8}
set power(macro_M5) {width 0.12 spacing 0.072 pitch 2.16 offset 0.54}
set power(cut_pitch) {M6-M7 {0.078 0.078} M8-M9 {0.114 0.114}}

# LAYERS
set layers(signal_min) M2
set layers(signal_max) M7
set layers(clock_min) M4
set layers(power) {M8 M9}
set layers(supply_pins) M9

# SCAN
set scan(enable) scan_en
set scan(in) scan_in
set scan(out) scan_out
set scan(mode) scan_mode
set scan(out_gate) AND2x2_ASAP7_75t_R
set scan(out_buffer) BUFx2_ASAP7_75t_R
set scan(chains) {core_clk 7 fab_clk 1}
set scan(never_last) {*meta_q*}
set scan(balance_tolerance) 1

# WIRE RC BEFORE ROUTING
# Resistance and capacitance per micron (kohm, fF) of each layer, fitted to
# this part's routed block by scripts/rc_correlation.tcl: resistance on run
# B3, capacitance again on B5, release 1.5's new run, whose M7 came out 5.3%
# above B3's fit. Its ACK, send and read-data wires run long on M6 over the
# macros, whose capacitance came out 12% above release 1.0's fit. The signal
# value for placement is the mean of the layers weighted by routed length.
# Clock nets are routed from M4 up and estimated on M5.
set parasitics(layer,M2) {0.02969 0.2078}
set parasitics(layer,M3) {0.03124 0.1692}
set parasitics(layer,M4) {0.01802 0.1649}
set parasitics(layer,M5) {0.01899 0.1828}
set parasitics(layer,M6) {0.01188 0.1803}
set parasitics(layer,M7) {0.01251 0.1443}
set parasitics(signal) {0.01952 0.1755}
set parasitics(clock_layer) M5

# PLACEMENT
set placement(density) 0.60

# CLOCK MODEL BEFORE THE TREE
# Latency in ps at the slow corner by class of sink, from this part's built
# tree (reports/cts.clock_classes.rpt of run B1). The coarse gates stand at
# the core_clk port, each at its own depth; the spare gates are under *.
set clock(root_port) core_clk
set clock(edge_gates) {u_ack_in.* u_send_in.*}
set clock(estimate) {
  core_clk {
    registers 376.2
    macros 376.8
    macro_gates 290.3
    edge_gates {u_ack_in.* 250.3 u_send_in.* 309.2}
    port_gates {u_pipe_gate.* 99.5 u_rtx_out.u_array_cg.* 99.5 u_cpl_out.u_array_cg.* 179.4 u_rtx_out.u_control_cg.* 150.0
      u_cpl_out.u_control_cg.* 219.3 * 195.0}
  }
  fab_clk {registers 93.6}
}
set clock(estimate_derate) {0.95 1.05}

# REPAIR
# Setup and hold margins by stage, in ps, by the flow's rule (doc/flow.rst,
# Margins by stage), measured against sign-off's extraction of run B2 (S1):
# setup, the mean optimism of the stage's 500 worst endpoints plus three
# deviations, at most the largest optimism and at least 0; hold, the largest
# optimism of the stage's 500 worst hold endpoints; rounded up to the ps.
# Placement and tree setup measured again on B6 (release 1.5), whose 102 and
# 42 ps left 2 and 20 endpoints more than 30 ps optimistic.
set timing(setup_margin,place) 133
set timing(setup_margin,cts) 98
set timing(setup_margin,route) 26
set timing(setup_margin,eco) 6
set timing(hold_margin,cts) 8
set timing(hold_margin,route) 15
set timing(hold_margin,eco) 8

# HOLD CELL CLASSES
set hold_classes(macro_pins) {sram_address addr_in* sram_write_word wd_in* sram_enable {we_in* ce_in*}}
set hold_classes(scan_in_pins) {SI}
set hold_classes(scan_enable_pins) {SE}
set hold_classes(scan_ports) {scan_en scan_mode scan_in*}

# LEAKAGE
# Slack that the threshold-voltage recovery after the ECO must leave, the
# slack a cell needs to move, its rounds, and the flavour each may move to.
set timing(leakage_margin) 40
set timing(leakage_threshold) 110
set timing(leakage_rounds) 2
set design(vt_slower) {SL L L R}

# OWN CHECKS
# Targets of the floorplan check, from the specification. They stand apart
# from the settings above, and the check holds those settings to them, so
# that an edit of a setting cannot move a target.
set target(utilisation) 0.52
set target(utilisation_tolerance) 0.02
set target(growth_after_floorplan) 0.05
set target(aspect) 1.5
set target(sides) {
  west {ack_*}
  east {send_* rtx_*}
  south {cpl_* ahb_* core_clk core_rst_n fab_clk fab_rst_n scan_*}
}
set target(signal_max) M7
set target(power_layers) {M8 M9}
set target(chains) {core_clk 7 fab_clk 1}
set target(channel_min) 18.0

# The state macros' read data lies in the lower half of the pin edge, so the
# state macro is flipped about the horizontal axis to bring it toward the
# middle of the core; the bitmap macro above it is unflipped, with its read
# data next to the joint.
set target(macro_orientations) {fakeram_256x128 {MX R180} fakeram_256x64 {R0 MY}}

set target(skew_clock) core_clk

# Spare cells: the mix of one cluster without its two ties, with the clock
# gate and the reset tap, the fewest clusters, and the farthest that a point
# of the core outside the macros may lie from a cluster's middle, in um
# (Manhattan).
set target(spare_cluster) {
  INVx2_ASAP7_75t_R 2  BUFx4_ASAP7_75t_R 1  NAND2xp5_ASAP7_75t_R 1  NOR2xp33_ASAP7_75t_R 1
  NOR3xp33_ASAP7_75t_R 1  AND2x2_ASAP7_75t_R 1  OR2x2_ASAP7_75t_R 1  OR3x1_ASAP7_75t_R 1
  AND3x1_ASAP7_75t_R 2  AND5x1_ASAP7_75t_R 2  AO22x1_ASAP7_75t_R 1  XOR2xp5_ASAP7_75t_R 1
  DFFASRHQNx1_ASAP7_75t_R 2  ICGx1_ASAP7_75t_R 1  BUFx2_ASAP7_75t_R 1
}
set target(spare_clusters_min) 20
set target(spare_distance) 35.0

# Reset pins and their synchronisers. The handshake outputs are masked by
# the synchroniser at once, by design, so they may follow a reset pin.
set reset(ports) {core_rst_n fab_rst_n}
set reset(synchronisers) {u_core_reset u_fab_reset}
set reset(masked_outputs) {ack_ready send_ready rtx_valid cpl_valid ahb_hreadyout ahb_hresp}

# The planted fault joins the distributed reset straight to the
# synchroniser's output, as the reset was built before the assertion stages.
set reset(plant_pin) u_bypass/B2
set reset(plant_source) sync_q*/QN

# PATH CLASSES
# For scripts/path_classes.tcl: the clock whose paths are classed, and
# name, start patterns, end patterns; the first class that matches a path
# takes it.
set path_class_clock core_clk
set path_classes {
  ack_in          {ack_*}                          {*}
  send_in         {send_*}                         {*}
  rtx_ready_in    {rtx_ready}                      {*}
  cpl_ready_in    {cpl_ready}                      {*}
  reset           {u_core_reset.* u_fab_reset.*}   {*}
  rtx_out         {*}                              {rtx_*}
  cpl_out         {*}                              {cpl_*}
  send_out        {*}                              {send_ready send_time*}
  macro_read      {*u_ram/*}                       {*}
  wheel           {u_wheel.* u_start_*}            {*}
  to_wheel        {*}                              {u_wheel.* u_start_*}
  macro_write     {*}                              {*u_ram/*}
  forward_merge   {u_read.*}                       {u_merge.*}
  merge_loop      {u_merge.*}                      {u_merge.*}
  read_stage      {*}                              {u_read.*}
  writeback       {u_writeback.* u_merge.*}        {*}
  registers       {u_regs.* u_host.*}              {*}
}
