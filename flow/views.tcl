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
