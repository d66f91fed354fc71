# clocks
# both clocks shift at 100 MHz and stay phase-aligned
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# the scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
# a hold check is early, so both factors of the checks are above 1: the
# setup and hold values grow by 10%
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# clk ports
set core_inputs [get_ports {rst_n pt_tdata[*] pt_tuser[*] pt_tlast pt_tvalid vox_tready isp_in[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {pt_tready vox_tdata[*] vox_tuser[*] vox_tlast vox_tvalid isp_out[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# lite_clk ports
set lite_inputs [get_ports {lite_rst_n csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid csr_bready csr_araddr[*] csr_arvalid csr_rready scan_in[16]}]
set lite_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*] csr_rresp[*] csr_rvalid scan_out[16]}]
set_input_delay {*}$lite -max 4000 $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max 4000 $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs
