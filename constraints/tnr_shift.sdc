# Scan shift mode (times in ps, capacitance in fF)

# The speed grade sets the reset bound of one core_clk cycle: sign-off passes it as a mode
# variable and the Makefile through the environment. Release 1.0's value is the default.
if {![info exists ::env(TNR_RESET_BOUND)] || $::env(TNR_RESET_BOUND) eq ""} {
  set ::env(TNR_RESET_BOUND) 941
}

# Clocks
# The tester drives both clock ports at 100 MHz with one origin.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro's Liberty is a typical view only, so its arcs get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Test controls
# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the tester controls the resets directly.
set_case_analysis 1 [get_ports scan_mode]

# Port groups
set pixel_inputs [get_ports {ref_data* ref_valid ref_last cur_data* cur_desc* cur_valid cur_last out_ready}]
set pixel_outputs [get_ports {ref_ready cur_ready out_data* out_valid out_last}]
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set cfg_scan_inputs [get_ports {scan_in[15]}]
set cfg_scan_outputs [get_ports {scan_out[15]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $pixel_outputs
set_load 6 $axi_outputs
set_load 6 [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Scan ports
# Chains 0 to 14 hold core_clk flops and chain 15 cfg_clk flops.
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 4000 $cfg_scan_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_scan_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_outputs

# Pixel ports
# The neighbours keep their functional budgets while the tester shifts.
set_input_delay {*}$core_outside -max 375 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 375 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# AXI4-Lite
set_input_delay {*}$cfg_outside -max 1030 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1030 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Resets
# The resets are asynchronous inputs. With the synchronizers bypassed they reach the reset
# logic of every register, which keeps the functional one-cycle bound.
set_max_delay $::env(TNR_RESET_BOUND) -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# No hold check from an asynchronous input, since the tester holds it still around each edge.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
# The bypassed cfg_clk synchronizer passes cfg_rst_n straight to the gates of the AXI ready
# and valid outputs. The tester sets the reset before the chains start and holds it until
# they stop, so this gating never switches in shift, and the one-cycle bound on the reset
# cannot also absorb the outputs' 1,030 ps budget. In func the gating starts at the
# synchronizer's flops and is timed there.
set_false_path -from [get_ports cfg_rst_n] -to [get_ports {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid}]
