# DESIGN
set design(top) kinghorn_rte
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

# Outline frozen at RTL freeze: the size that 52% gave on the first synthesis of the frozen RTL.
set floorplan(core_size) {239.652 159.57}
set floorplan(core_margin) 2.16
set floorplan(macro_halo) 1.0
set floorplan(macro_gap) 0.216              ;# between abutting macros, over the M4 spacing
set floorplan(channel_min) 18.0
set floorplan(tap_distance) 25.0

# The macro of each bank column that sits against the logic band, and the
# one above it (doc/plan.rst, 1.00 ns speed grade, Floorplan).
set floorplan(stack) {bitmap state}

# SPARE CELLS
# One cluster's cells (doc/plan.rst, 1.00 ns speed grade, Spare cells): the
# gates that release 1.1's change took, and the flops, mux, inverters and
# buffer of common changes. Flop clocks go on core_clk; set and reset pins
# are tied high, all other inputs low. Clusters stand at band_pitch (x, y)
# over the logic band and at channel_pitch up each channel between macros.
set spares(cluster) {
  INVx2_ASAP7_75t_R 2  BUFx4_ASAP7_75t_R 1  NAND2xp5_ASAP7_75t_R 1  NOR2xp33_ASAP7_75t_R 1
  NOR3xp33_ASAP7_75t_R 1  AND2x2_ASAP7_75t_R 1  OR2x2_ASAP7_75t_R 1  AND3x1_ASAP7_75t_R 2
  AND5x1_ASAP7_75t_R 2  AO22x1_ASAP7_75t_R 1  XOR2xp5_ASAP7_75t_R 1  DFFASRHQNx1_ASAP7_75t_R 2
}
set spares(clock) core_clk
set spares(clock_pins) {CLK}
set spares(tie_high_pins) {SETN RESETN}
set spares(band_pitch) {40.0 16.5}
set spares(channel_pitch) 32.0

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
# the extraction of the routed block by scripts/rc_correlation.tcl, last on
# r22. The capacitance moves by up to 7% on M4 and M7 with the netlist, so it
# is fitted again after each change of the netlist. The signal value for placement
# is the mean of the layers weighted by routed length. Clock nets are routed
# from M4 up and estimated on M5.
set parasitics(layer,M2) {0.02969 0.2083}
set parasitics(layer,M3) {0.03125 0.1647}
set parasitics(layer,M4) {0.01802 0.1744}
set parasitics(layer,M5) {0.01899 0.1848}
set parasitics(layer,M6) {0.01187 0.1573}
set parasitics(layer,M7) {0.01251 0.1507}
set parasitics(signal) {0.01945 0.1708}
set parasitics(clock_layer) M5

# PLACEMENT
set placement(density) 0.60

# CLOCK MODEL BEFORE THE TREE
# Latency in ps at the slow corner by class of sink, from the built tree of
# the previous run (reports/cts.clock_classes.rpt). The coarse gates stand
# at the core_clk port, each at its own depth, and the skid-buffer gates at
# their port edges.
set clock(root_port) core_clk
set clock(edge_gates) {u_ack_in.* u_send_in.*}
set clock(estimate) {
  core_clk {
    registers 249.9
    macros 257.9
    macro_gates 176.4
    edge_gates {u_ack_in.* 135.1 u_send_in.* 181.6}
    port_gates {u_pipe_gate.* 34.4 u_cpl_out.u_array_cg.* 79.0 u_rtx_out.u_array_cg.* 79.0 u_cpl_out.u_control_cg.* 125.2 * 91.4}
  }
  fab_clk {registers 72.9}
}
set clock(estimate_derate) {0.95 1.05}

# REPAIR
# Setup and hold margins by stage, in ps, by the flow's rule (doc/flow.rst,
# Margins by stage), measured against each run's sign-off extraction:
# setup, the mean optimism of the stage's 500 worst endpoints plus three
# deviations, at most the largest optimism and at least 0, as run G1-G
# measured it; hold, the largest optimism of a stage's 500 worst hold
# endpoints over runs G1-E to G1-G; both rounded up to the picosecond.
set timing(setup_margin,place) 113
set timing(setup_margin,cts) 87
set timing(setup_margin,route) 6
set timing(setup_margin,eco) 17
set timing(hold_margin,cts) 8
set timing(hold_margin,route) 15
set timing(hold_margin,eco) 9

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

# The bitmap macros sit against the logic band, with their read data in the
# lower part of the pin edge, so they face the band only when not flipped.
set target(macro_orientations) {fakeram_256x64 {R0 MY}}

set target(skew_clock) core_clk

# Spare cells (doc/plan.rst, 1.00 ns speed grade, Spare cells): the mix of
# one cluster without its two ties, the fewest clusters, and the farthest
# that a point of the core outside the macros may lie from a cluster's
# middle, in um (Manhattan).
set target(spare_cluster) {
  INVx2_ASAP7_75t_R 2  BUFx4_ASAP7_75t_R 1  NAND2xp5_ASAP7_75t_R 1  NOR2xp33_ASAP7_75t_R 1
  NOR3xp33_ASAP7_75t_R 1  AND2x2_ASAP7_75t_R 1  OR2x2_ASAP7_75t_R 1  AND3x1_ASAP7_75t_R 2
  AND5x1_ASAP7_75t_R 2  AO22x1_ASAP7_75t_R 1  XOR2xp5_ASAP7_75t_R 1  DFFASRHQNx1_ASAP7_75t_R 2
}
set target(spare_clusters_min) 32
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
