source [file dirname [info script]]/common.tcl
stage_settings finish
if {[info exists ::env(FINAL_STAGE)]} { set final_stage $::env(FINAL_STAGE) }
load_stage $final_stage
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_constraints

set view_dir $pnr_dir/views
file mkdir $view_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# database, DEF and netlist
save_stage final
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} { lappend physical_masters [$master getName] }
    }
  }
}
write_verilog -remove_cells $physical_masters $view_dir/vfe_top.v
file copy -force $pnr_dir/final.def $view_dir/vfe_top.def

# parasitics; the kit has one extraction model, so both corners get the same wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach scene $scenes {
  write_spef $view_dir/vfe_top_$scene.spef
}
read_spef $view_dir/vfe_top_ss.spef
report_stage_timing final
report_clock_figures final

# constraints as timed on the built trees
write_sdc -no_timestamp $view_dir/vfe_top.sdc

write_abstract_lef -bloat_occupied_layers $view_dir/vfe_top.lef

write_pin_order $view_dir/vfe_top.pins $edge_tolerance

# layout: the routed DEF with the cells' own layouts
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lefs $platform/lef/$master.lef
}
exec $::env(PYTHON_EXE) [file dirname [info script]]/merge_gds.py --def $pnr_dir/final.def --top vfe_top \
  --tech $platform/KLayout/asap7.lyt --lef {*}$lefs \
  --gds {*}[lmap file $cell_layouts { file join $platform gds $file }] \
  --allow-empty $empty_cells $pnr_dir/final.gds >@ stdout 2>@ stderr
file copy -force $pnr_dir/final.gds $view_dir/vfe_top.gds
