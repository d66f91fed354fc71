# clocks
# lite_clk is clk divided by two outside the block and phase-aligned with it, so paths between them are timed
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name lite_clk -period 1875 [get_ports lite_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# the scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# clk: resets
set_input_delay {*}$core -max 468.75 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# clk: point stream
set pt_inputs [get_ports {pt_tdata[*] pt_tuser[*] pt_tlast pt_tvalid}]
set_input_delay {*}$core -max 420 $pt_inputs
set_input_delay {*}$core -min 0 $pt_inputs
set_output_delay {*}$core -max 420 [get_ports pt_tready]
set_output_delay {*}$core -min 0 [get_ports pt_tready]

# clk: voxel stream
set vox_outputs [get_ports {vox_tdata[*] vox_tuser[*] vox_tlast vox_tvalid}]
set_input_delay {*}$core -max 470 [get_ports vox_tready]
set_input_delay {*}$core -min 0 [get_ports vox_tready]
set_output_delay {*}$core -max 470 $vox_outputs
set_output_delay {*}$core -min 0 $vox_outputs

# clk: crossing bus
set_input_delay {*}$core -max 515 [get_ports {isp_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {isp_in[*]}]
set_output_delay {*}$core -max 515 [get_ports {isp_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {isp_out[*]}]

# clk: scan
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 468.75 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 468.75 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# lite_clk: reset
set_input_delay {*}$lite -max 937.5 [get_ports lite_rst_n]
set_input_delay {*}$lite -min 0 [get_ports lite_rst_n]

# lite_clk: control registers
set csr_inputs [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid csr_bready csr_araddr[*] csr_arvalid csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*] csr_rresp[*] csr_rvalid}]
set_input_delay {*}$lite -max 750 $csr_inputs
set_input_delay {*}$lite -min 0 $csr_inputs
set_output_delay {*}$lite -max 750 $csr_outputs
set_output_delay {*}$lite -min 0 $csr_outputs

# lite_clk: scan
set_input_delay {*}$lite -max 937.5 [get_ports {scan_in[16]}]
set_input_delay {*}$lite -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$lite -max 937.5 [get_ports {scan_out[16]}]
set_output_delay {*}$lite -min 0 [get_ports {scan_out[16]}]
