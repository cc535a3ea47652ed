# The 1.00 ns speed grade (level kinghorn_rte_1ghz): the block's constraints with core_clk at 1000 ps and
# crossings bounded at 1000 ps. The port budgets stay absolute, as the chip's side of each port is unchanged.
# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays get 10% each way in place of 5%.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# SCAN SHIFT
# Shift mode holds the scan enable and test mode high, so every register shifts through its scan input and
# the domain resets come straight from the reset pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# The chip's top level may clock its side of a port up to 25 ps away from the block's mean arrival, so every
# port minimum is -25 ps. This is the only hold margin the block keeps for the chip.
set hold_outside -25

# WEST: ACKNOWLEDGMENTS
set ack_inputs [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$core_outside -max 3000 $ack_inputs
set_input_delay {*}$core_outside -min $hold_outside $ack_inputs
set_output_delay {*}$core_outside -max 3000 [get_ports ack_ready]
set_output_delay {*}$core_outside -min $hold_outside [get_ports ack_ready]

# EAST: SEND RECORDS AND TIME BASE
set send_inputs [get_ports {send_valid send_data[*]}]
set send_outputs [get_ports {send_ready send_time[*]}]
set_input_delay {*}$core_outside -max 3000 $send_inputs
set_input_delay {*}$core_outside -min $hold_outside $send_inputs
set_output_delay {*}$core_outside -max 3000 $send_outputs
set_output_delay {*}$core_outside -min $hold_outside $send_outputs

# EAST: RETRANSMIT REQUESTS
set rtx_outputs [get_ports {rtx_valid rtx_data[*]}]
set_input_delay {*}$core_outside -max 3000 [get_ports rtx_ready]
set_input_delay {*}$core_outside -min $hold_outside [get_ports rtx_ready]
set_output_delay {*}$core_outside -max 3000 $rtx_outputs
set_output_delay {*}$core_outside -min $hold_outside $rtx_outputs

# SOUTH: COMPLETIONS
set cpl_outputs [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$core_outside -max 3000 [get_ports cpl_ready]
set_input_delay {*}$core_outside -min $hold_outside [get_ports cpl_ready]
set_output_delay {*}$core_outside -max 3000 $cpl_outputs
set_output_delay {*}$core_outside -min $hold_outside $cpl_outputs

# SOUTH: AHB ON THE FABRIC CLOCK
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max 3000 $ahb_inputs
set_input_delay {*}$fab_outside -min $hold_outside $ahb_inputs
set_output_delay {*}$fab_outside -max 3000 $ahb_outputs
set_output_delay {*}$fab_outside -min $hold_outside $ahb_outputs

# SCAN PORTS
# Chain 7 is the fabric chain and takes fab_clk. The others and the two enables take core_clk.
set core_scan_inputs [get_ports {scan_en scan_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min $hold_outside $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min $hold_outside $core_scan_outputs
set_input_delay {*}$fab_outside -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_outside -min $hold_outside [get_ports {scan_in[7]}]
set_output_delay {*}$fab_outside -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_outside -min $hold_outside [get_ports {scan_out[7]}]

# RESETS
# Both resets assert asynchronously, and here they bypass the synchronisers. With the scan enable high they reach
# no register that shifts, so each is held to the crossing bound from its pin, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# CROSSINGS
# core_clk and fab_clk are asynchronous. Every path between them ends on a synchroniser or on data held stable
# under a synchronised request, so each is held to 1000 ps (the functional core period) with no setup or hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
