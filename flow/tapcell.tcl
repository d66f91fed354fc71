source [file dirname [info script]]/common.tcl
stage_settings floorplan
stage_settings tapcell
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the keep-out in front of the weight pins loses its rows, so that the read
# data fan out over free sites
set wa [$block findInst u_core.u_mlp.u_weights.u_wa.u_macro]
set wb [$block findInst u_core.u_mlp.u_weights.u_wb.u_macro]
set halo [expr {round($macro_halo * $dbu)}]
set keepout_x1 [[$wa getBBox] xMax]
set keepout_x2 [expr {$keepout_x1 + round($weight_keepout * $dbu)}]
set keepout_y1 [expr {[[$wa getBBox] yMin] - $halo}]
set keepout_y2 [expr {[[$wb getBBox] yMax] + $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2} continue
  if {[$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$site getWidth]
  lassign [$row getOrigin] x0 y0
  set x_end [$box xMax]
  odb::dbRow_destroy $row
  set left [expr {max(0, ($keepout_x1 - $x0) / $step)}]
  if {$left > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $left $step
  }
  set start [expr {$x0 + (($keepout_x2 - $x0 + $step - 1) / $step) * $step}]
  set right [expr {($x_end - $start) / $step}]
  if {$right > 0} {
    odb::dbRow_create $block ${name}_east $site $start $y0 $orient HORIZONTAL $right $step
  }
}

# the other rows are cut around each macro by its halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage tapcell
