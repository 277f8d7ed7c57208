# Functional mode (times in ps, capacitance in fF)

# Clocks
# cfg_clk is core_clk divided by two outside the block with its rising edges aligned, so both
# start at their ports with one origin and the paths between them stay timed.
# The speed grade sets both periods and the reset bound: sign-off passes them as mode
# variables and the Makefile through the environment. Release 1.0's values are the defaults.
foreach {grade_setting grade_default} {TNR_CORE_PERIOD 941 TNR_CFG_PERIOD 1882 TNR_RESET_BOUND 941} {
  if {![info exists ::env($grade_setting)] || $::env($grade_setting) eq ""} {
    set ::env($grade_setting) $grade_default
  }
}
set core_period $::env(TNR_CORE_PERIOD)
set cfg_period $::env(TNR_CFG_PERIOD)
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2.0}]] [get_ports cfg_clk]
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
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are not bypassed in functional operation.
set_case_analysis 0 [get_ports scan_mode]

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

# Pixel ports
set_input_delay {*}$core_outside -max 375 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 375 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# AXI4-Lite
set_input_delay {*}$cfg_outside -max 1030 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1030 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Scan ports
# Chains 0 to 14 hold core_clk flops and chain 15 cfg_clk flops. The last flop of a chain still
# drives its scan_out in functional operation, so the ports keep the budgets of their clock.
set_input_delay {*}$core_outside -max 375 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 375 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 1030 $cfg_scan_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_inputs
set_output_delay {*}$cfg_outside -max 1030 $cfg_scan_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_outputs

# Resets
# core_rst_n and cfg_rst_n are asynchronous and only reach the first stage of their
# synchronizer, so the wire gets a one-cycle bound.
set_max_delay $::env(TNR_RESET_BOUND) -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# No hold check from an asynchronous input, since the synchronizer takes either value.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
