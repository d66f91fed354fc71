lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count 8

# slow corner, LVT first so that it sets the units and gives the flops
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty [glob $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef]
read_lef [glob $platform/lef/fakeram7_256x34.lef $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram_256x128.lef]
flow_source $platform/setRC.tcl

# cells
# every flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4, the other
# flops, latches and SLVT or RVT flops are barred; the platform bars *xp* too
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  DFFHQN*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_R
}

# registers keep their names and polarity for the scan swap and the checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top vfe_top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/vfe_top.v
write_register_record $out_dir/registers.tsv
