# The chip's side of the 1.00 ns speed grade: tests/handoff/chip_top.sdc with core_clk and the crossing bound at 1000 ps.
# CLOCKS
# The chip's clocks reach the block's pins with no latency of their own. They are propagated, because the timer
# takes an ideal clock as one that arrives at the block's registers and then starts every arc of the model that
# much before the pin.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]
set_propagated_clock [all_clocks]

# DERATES
# The model's delay arcs are written without the block's derates, and its setup and hold figures with them. The
# block's instance is therefore derated like the chip's own cells, and the timer does not derate the checks.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_load 4 [all_outputs]

# WEST: ACKNOWLEDGMENTS
set_input_delay -clock core_clk -max 560 [get_ports {ack_valid ack_data[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {ack_valid ack_data[*]}]
set_output_delay -clock core_clk -max 560 [get_ports ack_ready]
set_output_delay -clock core_clk -min 0 [get_ports ack_ready]

# EAST: SEND RECORDS AND TIME BASE
set_input_delay -clock core_clk -max 450 [get_ports {send_valid send_data[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {send_valid send_data[*]}]
set_output_delay -clock core_clk -max 450 [get_ports {send_ready send_time[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {send_ready send_time[*]}]

# EAST: RETRANSMIT REQUESTS
set_input_delay -clock core_clk -max 450 [get_ports rtx_ready]
set_input_delay -clock core_clk -min 0 [get_ports rtx_ready]
set_output_delay -clock core_clk -max 450 [get_ports {rtx_valid rtx_data[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {rtx_valid rtx_data[*]}]

# SOUTH: COMPLETIONS
set_input_delay -clock core_clk -max 500 [get_ports cpl_ready]
set_input_delay -clock core_clk -min 0 [get_ports cpl_ready]
set_output_delay -clock core_clk -max 500 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {cpl_valid cpl_data[*]}]

# SOUTH: AHB ON THE FABRIC CLOCK
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay -clock fab_clk -max 1250 $ahb_inputs
set_input_delay -clock fab_clk -min 0 $ahb_inputs
set_output_delay -clock fab_clk -max 1250 $ahb_outputs
set_output_delay -clock fab_clk -min 0 $ahb_outputs

# SCAN PORTS
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock core_clk -max 560 $core_scan_inputs
set_input_delay -clock core_clk -min 0 $core_scan_inputs
set_output_delay -clock core_clk -max 560 $core_scan_outputs
set_output_delay -clock core_clk -min 0 $core_scan_outputs
set_input_delay -clock fab_clk -max 1250 [get_ports {scan_in[7]}]
set_input_delay -clock fab_clk -min 0 [get_ports {scan_in[7]}]
set_output_delay -clock fab_clk -max 1250 [get_ports {scan_out[7]}]
set_output_delay -clock fab_clk -min 0 [get_ports {scan_out[7]}]

# RESETS AND CROSSINGS
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
