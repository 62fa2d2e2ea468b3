# Functional mode

source /opt/signoff/sdc.tcl

# Core clock, 115 MHz
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI clock, the core clock divided by two outside the block, rising edges aligned
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
set_clock_uncertainty -setup 0.26 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]

# Add 0.10 ns between the clocks, the chip's limit on skew between the clk and aclk pins.
# Hold across the domains is otherwise at risk: an aclk 0.2 ns late broke hold with 50 ps of margin.
set_clock_uncertainty -setup 0.36 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.36 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks aclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift off in functional use
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_bresp* s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_max_fanout 8 [current_design]

# Sample stream and core reset, west edge
set core_outside [at_mean_arrival clk]
set west_inputs [get_ports {rst_n smp_valid smp_first smp_down smp_i* smp_q*}]
set_input_delay {*}$core_outside -max 3.5 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs

# Peak stream, east edge
set_input_delay {*}$core_outside -max 3.9 [get_ports pk_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports pk_ready]
set east_outputs [get_ports {pk_valid pk_last pk_data*}]
set_output_delay {*}$core_outside -max 3.9 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# Scan ports of chains 0 to 6, idle in functional use
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 3.5 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.9 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# AXI4-Lite, its reset and interrupt, south edge
set axi_outside [at_mean_arrival aclk]
set axi_inputs [get_ports {aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi_outside -max 9.6 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 9.6 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Last scan chain, on the AXI clock
set_input_delay {*}$axi_outside -max 3.9 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max 3.9 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[7]}]
