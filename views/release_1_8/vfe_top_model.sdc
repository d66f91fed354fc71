# speed grade: VFE_GRADE 1200 is the 1.2 GHz grade of release 1.2; unset, the
# 1.0667 GHz grade of releases 1.0 and 1.1. Each grade gives the clk period
# and the port budgets of its limits, in ps: point stream, voxel stream,
# crossing bus and control registers (on lite_clk); resets and scan take half
# a period of their clock.
set grades {
  1067 {clk 937.5 pt 420 vox 470 isp 515 csr 750}
  1200 {clk 833.3 pt 373 vox 418 isp 458 csr 666}
}
set grade 1200
if {![dict exists $grades $grade]} { error "no speed grade $grade" }
set budget [dict get $grades $grade]
set clk_period [dict get $budget clk]
set lite_period [expr {2 * $clk_period}]

# clocks
# lite_clk is clk divided by two outside the block and phase-aligned with it, so paths between them are timed
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name lite_clk -period $lite_period [get_ports lite_clk]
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
# a hold check is early, so both factors of the checks are above 1: the
# setup and hold values grow by 10%
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# clk: resets
set_input_delay {*}$core -max [expr {$clk_period / 2}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# clk: point stream
set pt_inputs [get_ports {pt_tdata[*] pt_tuser[*] pt_tlast pt_tvalid}]
set_input_delay {*}$core -max [dict get $budget pt] $pt_inputs
set_input_delay {*}$core -min 0 $pt_inputs
set_output_delay {*}$core -max [dict get $budget pt] [get_ports pt_tready]
set_output_delay {*}$core -min 0 [get_ports pt_tready]

# clk: voxel stream
set vox_outputs [get_ports {vox_tdata[*] vox_tuser[*] vox_tlast vox_tvalid}]
set_input_delay {*}$core -max [dict get $budget vox] [get_ports vox_tready]
set_input_delay {*}$core -min 0 [get_ports vox_tready]
set_output_delay {*}$core -max [dict get $budget vox] $vox_outputs
set_output_delay {*}$core -min 0 $vox_outputs

# clk: crossing bus
set_input_delay {*}$core -max [dict get $budget isp] [get_ports {isp_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {isp_in[*]}]
set_output_delay {*}$core -max [dict get $budget isp] [get_ports {isp_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {isp_out[*]}]

# clk: scan
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max [expr {$clk_period / 2}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {$clk_period / 2}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# lite_clk: reset
set_input_delay {*}$lite -max [expr {$lite_period / 2}] [get_ports lite_rst_n]
set_input_delay {*}$lite -min 0 [get_ports lite_rst_n]

# lite_clk: control registers
set csr_inputs [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid csr_bready csr_araddr[*] csr_arvalid csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*] csr_rresp[*] csr_rvalid}]
set_input_delay {*}$lite -max [dict get $budget csr] $csr_inputs
set_input_delay {*}$lite -min 0 $csr_inputs
set_output_delay {*}$lite -max [dict get $budget csr] $csr_outputs
set_output_delay {*}$lite -min 0 $csr_outputs

# lite_clk: scan
set_input_delay {*}$lite -max [expr {$lite_period / 2}] [get_ports {scan_in[16]}]
set_input_delay {*}$lite -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$lite -max [expr {$lite_period / 2}] [get_ports {scan_out[16]}]
set_output_delay {*}$lite -min 0 [get_ports {scan_out[16]}]
