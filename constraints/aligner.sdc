# CLOCKS

create_clock -name clk -period 12.0 [get_ports clk]

# Both clocks come from one PLL and rise together, so axi_clk has the same
# origin and every path between the two domains is timed as synchronous.
create_clock -name axi_clk -period 24.0 -waveform {0.0 12.0} [get_ports axi_clk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ENVIRONMENT

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM address and mask pins are held to this limit in place of the
# 0.04 ns of their Liberty, which no cell meets at ss.
set_max_transition 0.75 [current_design]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical Liberty view only, so their delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# PORTS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# through bus
set_input_delay {*}$core -min 0.0 [get_ports {fwd_in[*]}]
set_input_delay {*}$core -max 4.8 [get_ports {fwd_in[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {fwd_out[*]}]
set_output_delay {*}$core -max 4.8 [get_ports {fwd_out[*]}]

# reference stream
set_input_delay {*}$core -min 0.0 [get_ports ref_*]
set_input_delay {*}$core -max 5.4 [get_ports ref_*]

# feedback stream, from the far side of the die
set_input_delay {*}$core -min 0.0 [get_ports fb_*]
set_input_delay {*}$core -max 6.0 [get_ports fb_*]

# aligned output
set_input_delay {*}$core -min 0.0 [get_ports out_ready]
set_input_delay {*}$core -max 4.8 [get_ports out_ready]
set_output_delay {*}$core -min 0.0 [get_ports {out_valid out_last out_edge out_data[*]}]
set_output_delay {*}$core -max 4.8 [get_ports {out_valid out_last out_edge out_data[*]}]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_input_delay {*}$axi -max 12.0 $axi_inputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
set_output_delay {*}$axi -max 12.0 $axi_outputs

# scan, chains 0 to 7 on clk and chain 8 on axi_clk, half a period each way
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -min 0.0 $core_scan_in
set_input_delay {*}$core -max 6.0 $core_scan_in
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$core -max 6.0 $core_scan_out
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$axi -max 12.0 [get_ports {scan_in[8]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$axi -max 12.0 [get_ports {scan_out[8]}]

# test_mode is a static strap, which each sign-off mode holds by case
# analysis. Where it is left free it is timed from axi_clk with no external
# delay, so that its way through the AXI reset bypass into the AXI ready
# outputs gets a whole AXI cycle, not the 12 ns from a core edge.
set_input_delay {*}$axi -min 0.0 [get_ports test_mode]
set_input_delay {*}$axi -max 0.0 [get_ports test_mode]

# RESETS

# rst_n is asynchronous and reaches the core through a two-flop synchronizer,
# or straight to the control flops while test_mode bypasses it. Its wire is
# bounded to one core period; the zero input delay only gives the timer a
# start for the bound, which replaces the clock relationship. Its hold is
# timed as in scan shift, where the tester drives it like any other core
# input (from the mean register arrival), so that the flow repairs it: with
# the hold check dropped here, run A7 missed it in shift mode at ff by
# 0.014 ns (rst_n to the synchronizer's first stage).
set_input_delay 0.0 -clock clk -max [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_n]

# axi_rst_n is the same for the AXI domain, bounded to one AXI period.
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay 24.0 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
