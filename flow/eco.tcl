source [file dirname [info script]]/common.tcl
stage_settings floorplan
stage_settings cts
stage_settings route
stage_settings eco
if {[info exists ::env(ECO_FROM)]} { set eco_source $::env(ECO_FROM) }
load_stage $eco_source
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set report_dir $pnr_dir/reports
file mkdir $report_dir

# parasitics of a sign-off run when one is named, else a fresh extraction
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach scene $scenes {
    read_spef -corner $scene [file join $::env(ECO_SPEF_DIR) [string toupper $scene].spef]
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $pnr_dir/eco_before.spef
  read_spef $pnr_dir/eco_before.spef
}
report_stage_timing before

# places and masters before the edits
proc placement_of {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement_of $inst]
}
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# ends of one check type at one corner with less slack than a limit
proc ends_below {delay scene limit} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene -slack_max $limit -group_path_count 100000 -endpoint_path_count 1 -format end
  }
  set ends {}
  foreach {line pin slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    dict set ends $pin $slack
  }
  return $ends
}

proc pin_named {name} { get_pins [string map {[ \\[ ] \\]} $name] }

proc setup_slack {pin} {
  with_output_to_variable text { report_checks -path_delay max -scenes ss -to [pin_named $pin] -format end }
  if {[regexp -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text -> slack]} { return $slack }
  return ""
}

remove_fillers

# lite_clk root delay against the extracted trees: the tree stage chose the
# delay buffers by estimated wires, and each buffer of the chain is taken out
# or another put in while the gap at SS exceeds half a buffer's step
if {$eco_lite_balance} {
  set core_pins [register_clock_pins clk]
  set lite_pins [register_clock_pins lite_clk]
  set delays [lsort [lmap inst [$block getInsts] { expr {[string match lite_clk_delay* [$inst getName]] ? $inst : [continue]} }]]
  if {![llength $delays]} { error "eco: no lite_clk delay buffer" }
  set probe [lindex $delays 0]
  set step [expr {[lindex [clock_arrival [sta::db_to_sta_pin [$probe findITerm Y]] ss] 1] - \
    [lindex [clock_arrival [sta::db_to_sta_pin [$probe findITerm A]] ss] 1]}]
  set gap [expr {[mean_arrival $lite_pins ss] - [mean_arrival $core_pins ss]}]
  set count [expr {round($gap / $step)}]
  puts [format "eco: lite_clk %.1f ps after clk at ss, %d delay buffers of %.1f ps, %+d" $gap [llength $delays] $step [expr {-$count}]]
  lassign [$probe getLocation] x y
  set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  for {set taken 0} {$taken < $count && $taken < [llength $delays]} {incr taken} {
    set buffer [lindex $delays $taken]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  for {set added 0} {$added < -$count} {incr added} {
    insert_buffer -buffer_cell $root_delay_buffer -net lite_clk -location $location \
      -buffer_name lite_clk_delay_eco -net_name lite_clk_delay_eco
  }
}

set_routing_layers -signal $signal_layers -clock $trunk_layers
global_route -start_incremental
repair_scan_enable $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin

# delay cells in front of each end that meets hold narrowly at either corner,
# where setup leaves room; a margin on hold repair would also pad hundreds of
# ends that the sign-off timing does not need padded
set narrow {}
foreach scene $scenes {
  dict for {pin slack} [ends_below min $scene $eco_hold_target] {
    if {![dict exists $narrow $pin] || $slack < [dict get $narrow $pin]} { dict set narrow $pin $slack }
  }
}
puts "eco: [dict size $narrow] ends under $eco_hold_target ps of hold"
set dbu [$block getDbUnitsPerMicron]
set added 0
unset_dont_use $hold_cells
dict for {pin slack} $narrow {
  set setup [setup_slack $pin]
  if {$setup eq "" || $setup < $eco_setup_reserve} {
    puts "eco: $pin left at $slack ps of hold, setup slack $setup ps"
    continue
  }
  # at the load pin, not the cell's corner: an SRAM's pins are spread along
  # its edge, up to 100 um from the macro's origin
  set load [pin_named $pin]
  set box [[sta::sta_to_db_pin $load] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set cells [expr {1 + int(($eco_hold_target - $slack) / $eco_hold_step)}]
  for {set cell 0} {$cell < $cells} {incr cell} {
    incr added
    insert_buffer -buffer_cell $eco_hold_cell -load_pins $load -location $location \
      -buffer_name eco_hold_$added -net_name eco_hold_$added
  }
}
set_dont_use $hold_cells

# setup repair may have taken out the buffer of an input port
puts "eco: [buffer_input_ports $port_buffer {clk lite_clk}] input ports buffered again"
detailed_placement -max_displacement $max_displacement
puts "eco: $added delay cells"
check_placement

# nets whose pins changed or moved, and those at the router's last markers,
# are routed again
set marked_nets {}
set marker_report $report_dir/$eco_marker_report
if {[file exists $marker_report]} {
  set file [open $marker_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    lappend marked_nets $name
  }
  close $file
  set marked_nets [lsort -unique $marked_nets]
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $before $inst_name] || [dict get $before $inst_name] ne [placement_of $inst]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed && $name ni $marked_nets} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "eco: $touched nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

filler_placement $fill_cells
check_placement
set drc_report $report_dir/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -or_seed $route_seed \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
global_connect
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "eco: $violations routing violations"
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

save_stage eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/eco.spef
read_spef $pnr_dir/eco.spef
report_stage_timing eco
report_clock_figures eco
if {$violations} { error "eco: $violations routing violations left, see $drc_report" }
