source [file dirname [info script]]/common.tcl
set scenes [list $::env(VIEW_CORNER)]
read_db $pnr_dir/final.odb
source [file dirname [info script]]/timing.tcl
set view_dir $pnr_dir/views

# the port drivers would be counted into every arc of the model, so the
# model's constraints are the block's without set_driving_cell; the speed
# grade is written in, so that the file needs no VFE_GRADE where it is read
set grade 1067
if {[info exists ::env(VFE_GRADE)] && $::env(VFE_GRADE) ne ""} { set grade $::env(VFE_GRADE) }
set source [open $::env(SDC_FILE)]
set lines {}
foreach line [split [read $source] \n] {
  set text [string trim $line]
  if {[string match set_driving_cell* $text] || ([string match if* $text] && [string first ::env(VFE_GRADE) $text] >= 0)} continue
  if {[string match {set grade *} $text]} { set line "set grade $grade" }
  lappend lines $line
}
close $source
if {[lsearch -exact $lines "set grade $grade"] < 0} { error "no grade line in $::env(SDC_FILE)" }
set model_sdc $view_dir/vfe_top_model.sdc
set target [open $model_sdc w]
puts -nonewline $target [join $lines \n]
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
source $platform/setRC.tcl
read_spef $view_dir/vfe_top_$::env(VIEW_CORNER).spef
write_timing_model -scene $::env(VIEW_CORNER) -library_name vfe_top_$::env(VIEW_CORNER) -cell_name vfe_top \
  $view_dir/vfe_top_$::env(VIEW_CORNER).lib

# the model takes its nominal conditions from the SRAM views read last,
# which are typical only, so the corner's own are copied from its cell library
set corner_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_[string toupper $::env(VIEW_CORNER)]_nldm_*.lib] 0]
set source [open $corner_lib]
set corner_text [read $source]
close $source
foreach field {nom_process nom_temperature nom_voltage} {
  if {![regexp "\n\\s*$field\\s*:\\s*(\[-0-9.\]+)\\s*;" $corner_text -> corner($field)]} {
    error "no $field in $corner_lib"
  }
}
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $corner_text -> corner(vdd)]} {
  error "no VDD voltage map in $corner_lib"
}

set view_lib $view_dir/vfe_top_$::env(VIEW_CORNER).lib
set source [open $view_lib]
set view_text [read $source]
close $source
foreach field {nom_process nom_temperature nom_voltage} {
  if {![regsub "(\n\\s*$field\\s*:\\s*)\[-0-9.\]+(\\s*;)" $view_text "\\1$corner($field)\\2" view_text]} {
    error "no $field in $view_lib"
  }
}
if {![regsub {(voltage_map\s*\(\s*"VDD"\s*,\s*)[0-9.]+} $view_text "\\1$corner(vdd)" view_text]} {
  error "no VDD voltage map in $view_lib"
}
set target [open $view_lib w]
puts -nonewline $target $view_text
close $target
