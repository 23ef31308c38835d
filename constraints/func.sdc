# Spinebill-RAST functional mode

# Load at_mean_arrival
source /opt/signoff/sdc.tcl

set clock_mux_out [get_pins u_clock_reset/u_cfg_clock_mux/u_cell/Y]

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]

# Configuration clock
# Define it on the clock mux output, not on the divider register, because a
# generated clock on the divider's own output crashes the clock tree builder.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $clock_mux_out

# Forwarded configuration clock
# Define it on the output port, because the AXI4-Lite master runs on it.
create_generated_clock -name cfg_clk_out -source $clock_mux_out -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]

# Uncertainty
# The flow reads the hold figure back, so it is kept in a variable.
set ::hold_uncertainty 8
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]

# Test controls
# Select the divided clock at the clock mux, as in every functional use.
set_case_analysis 0 [get_ports test_mode]
if { ![info exists ::env(FLOW_SCAN_EN_FREE)] } {
  # Hold scan_en low as in functional use. The flow leaves it free, so that
  # repair also sees the shift paths.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Leave the scan_en pin itself untimed in the flow. It is constant in both
  # modes (0 here, 1 in shift), so repair must not buffer its fan-out.
  set_false_path -from [get_ports scan_en]
}

# Drivers and loads
# A timing model for the chip top is written without the drivers, because
# it would count them into every arc.
if { ![info exists ::timing_model_view] } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Wider derates on the SRAMs, which have typical views only
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Count the budgets from the mean arrival at the registers
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set forwarded [at_mean_arrival cfg_clk_out]

# Edge stream
set edge_inputs [get_ports {edge_tdata[*] edge_tvalid edge_tlast}]
set edge_outputs [get_ports edge_tready]
set_input_delay {*}$core -max 400 $edge_inputs
set_input_delay {*}$core -min 0 $edge_inputs
set_output_delay {*}$core -max 400 $edge_outputs
set_output_delay {*}$core -min 0 $edge_outputs

# Dose stream
set dose_inputs [get_ports dose_tready]
set dose_outputs [get_ports {dose_tdata[*] dose_tvalid dose_tlast}]
set_input_delay {*}$core -max 550 $dose_inputs
set_input_delay {*}$core -min 0 $dose_inputs
set_output_delay {*}$core -max 550 $dose_outputs
set_output_delay {*}$core -min 0 $dose_outputs

# AXI4-Lite, against the forwarded clock
set csr_inputs [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid csr_bready
  csr_araddr[*] csr_arvalid csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*]
  csr_rresp[*] csr_rvalid}]
set_input_delay {*}$forwarded -max 900 $csr_inputs
set_input_delay {*}$forwarded -min 0 $csr_inputs
set_output_delay {*}$forwarded -max 900 $csr_outputs
set_output_delay {*}$forwarded -min 0 $csr_outputs

# Resets
# Ports without a budget of their own get 40% of their clock's period
# outside the block.
set_input_delay {*}$core -max 400 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg -max 800 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min 0 [get_ports cfg_rst_n]

# Test ports
# They get 40% of the period, like the resets.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 400 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 400 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
