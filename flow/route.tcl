source [file dirname [info script]]/common.tcl
stage_settings floorplan
stage_settings cts
stage_settings route
load_stage cts
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_constraints

set report_dir $pnr_dir/reports
file mkdir $report_dir

# global routing
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $report_dir/congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -congestion_iterations $congestion_iterations -verbose} message]} {
  save_stage global_route
  error "global route: $message (congestion in $congestion_report)"
}

estimate_parasitics -global_routing
report_stage_timing global_route

# repair on global-route parasitics
global_route -start_incremental
repair_scan_enable $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $congestion_report -congestion_iterations $congestion_iterations

estimate_parasitics -global_routing
report_stage_timing repaired
report_clock_figures repaired
check_placement

# antennas
# the kit has neither antenna rules nor a diode cell, so a violation stops
# the stage instead of being repaired
set antennas [check_antennas]
if {$antennas} { error "global route: $antennas antenna violations" }
save_stage global_route
write_guides $pnr_dir/global_route.guide

# a trial of a floorplan may end here, to be judged at global route
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  puts "global route: stopped before detailed routing"
  exit
}

# every row filled before the router sees them
filler_placement $fill_cells
check_placement

# detailed routing
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -or_seed $route_seed \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "detailed route: $violations violations"
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "detailed route: $antennas antenna violations"

# a route that does not close is kept for the ECO stage under its own name
if {$violations} {
  save_stage route_open
  error "detailed route: $violations violations left, see $drc_report; the ECO stage can start from route_open"
}
save_stage route

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/route.spef
read_spef $pnr_dir/route.spef
report_stage_timing route
report_clock_figures route
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 20 -digits 1 > $report_dir/route_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 20 -digits 1 > $report_dir/route_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
