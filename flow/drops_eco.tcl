source [file dirname [info script]]/common.tcl
stage_settings floorplan
stage_settings cts
stage_settings route
stage_settings spare
stage_settings drops_eco
load_stage start
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $pnr_dir/reports
file mkdir $report_dir

# the nets that the query found in the netlist of the start
set cone {}
set file [open $::env(DROPS_CONE)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] in {net invert pin register}} { dict set cone [lindex $line 1] [lrange $line 0 end] }
}
close $file
foreach key {probe voxel valid5 in_range_n clear tally_clear select_n rdata_gate rdata} {
  if {![dict exists $cone $key]} { error "drops eco: the cone file names no $key" }
}
proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "drops eco: no net $name in the start" }
  return $net
}

# places and masters before the edits, and the pins of every net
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

# a free spare has every input but CLK, SE and SI on a spare tie, and drives
# nothing but the next scan input
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[string match $::spare_prefix* [[$iterm getInst] getName]] && [string match TIE* [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return 0
}
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ($net eq "NULL" || ![is_tie_net $net])} { return 0 }
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match SDF* [[$inst getMaster] getName]]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
    }
  }
  return 1
}
set spare_prefix ""
set file [open $spare_plan]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "prefix"} { set spare_prefix [lindex $line 1] }
}
close $file
if {$spare_prefix eq ""} { error "drops eco: no prefix in $spare_plan" }
set used {}
proc nearest_spare {type x y} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match ${::spare_prefix}*_${type}_* $name] || $name in $::used || ![is_free $inst]} continue
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "drops eco: no free spare $type" }
  lappend ::used [$best getName]
  return $best
}

# the mean place of the pins already on some nets
proc mean_of {nets} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} { error "drops eco: no pins to place by" }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# a spare takes its inputs off the ties and drives a net of its own
set touched_nets [dict create]
set report_lines {}
proc wire_spare {inst inputs output_name function} {
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      dict set ::touched_nets [$old getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
  }
  set output ""
  if {$output_name ne ""} {
    set output [odb::dbNet_create $::block $output_name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    dict set ::touched_nets $output_name 1
  }
  lappend ::report_lines [format "used %s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [centre $inst] { expr {double($value) / [$::block getDbUnitsPerMicron]} }] $function]
  return $output
}

# the events' true values, from the base or through a spare inverter
foreach key {probe voxel valid5} {
  lassign [dict get $cone $key] kind - name
  set net [existing_net $name]
  if {$kind eq "invert"} {
    set inverter [nearest_spare INVx1 {*}[mean_of [list $net]]]
    set net [wire_spare $inverter [list A $net] ${eco_prefix}_$key "$key = ~QN"]
  }
  set event($key) $net
}
set in_range_n [existing_net [lindex [dict get $cone in_range_n] 2]]
set clear [existing_net [lindex [dict get $cone clear] 2]]
set tally_clear [existing_net [lindex [dict get $cone tally_clear] 2]]
set select_n [existing_net [lindex [dict get $cone select_n] 2]]
lassign [dict get $cone rdata_gate] - - gate_name gate_pin value_name
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} { error "drops eco: no cell $gate_name" }
set value_n [existing_net $value_name]

# the flag: a spare flop between the drop events and the read data
set event_nets [list $event(probe) $event(voxel) $event(valid5) $in_range_n $clear $tally_clear]
set flag [nearest_spare SDFHx1 {*}[mean_of $event_nets]]
set flag_n [[$flag findITerm QN] getNet]
if {$flag_n eq "NULL"} { error "drops eco: spare flop [$flag getName] has no QN net" }
set no_drop_gate [nearest_spare AOI211x1 {*}[mean_of [list $event(probe) $event(voxel) $event(valid5) $in_range_n]]]
set no_drop [wire_spare $no_drop_gate [list A1 $event(valid5) A2 $in_range_n B $event(probe) C $event(voxel)] \
  ${eco_prefix}_no_drop "no_drop = ~(valid5 & ~in_range | probe | voxel)"]
set next_gate [nearest_spare AOI211x1 {*}[centre $flag]]
set next [wire_spare $next_gate [list A1 $flag_n A2 $no_drop B $clear C $tally_clear] \
  ${eco_prefix}_next "next = ~(~drops & no_drop | clear | tally_clear)"]
wire_spare $flag [list D $next] "" "drops, STATUS bit 4"

# read data bit 4: the value's complement also falls when STATUS is read
# with the flag set
set term_gate [nearest_spare OAI21x1 {*}[mean_of [list $select_n $value_n]]]
set term [wire_spare $term_gate [list A1 $select_n A2 $flag_n B $value_n] \
  ${eco_prefix}_term "term = ~((select_n | ~drops) & value_n)"]
set invert_gate [nearest_spare INVx1 {*}[centre $term_gate]]
set value_new [wire_spare $invert_gate [list A $term] ${eco_prefix}_value_n "value_n' = ~term"]
set gate_iterm [$gate findITerm $gate_pin]
$gate_iterm disconnect
$gate_iterm connect $value_new
dict set touched_nets [$value_n getName] 1
puts "drops eco: [llength $used] spares used: [join $used {, }]"

global_route -start_incremental

# nets whose pins changed are routed again; no cell moves, so no other net
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $touched_nets $name] && [dict exists $pin_counts $name] \
    && [dict get $pin_counts $name] == [llength [$net getITerms]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
}
puts "drops eco: [llength $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/drops_eco_congestion.rpt

set drc_report $report_dir/drops_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -or_seed $route_seed \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "drops eco: $violations routing violations"

# no cell added, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [placement_of $inst]} { lappend changed $name }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - [llength $changed])}]
puts "drops eco: [llength $changed] cells added, moved or resized, $removed removed"

# the report: spares used, nets routed again, spares left by type
set file [open $report_dir/drops_eco.txt w]
foreach line $report_lines { puts $file $line }
foreach name [lsort $rerouted] { puts $file "rerouted $name" }
set left [dict create]
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]] || [$inst getName] in $used} continue
  dict incr left [[$inst getMaster] getName]
}
dict for {master count} $left { puts $file "left $master $count" }
puts $file "cells_changed [llength $changed]"
puts $file "routing_violations $violations"
close $file

save_stage drops_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/drops_eco.spef
read_spef $pnr_dir/drops_eco.spef
report_stage_timing drops_eco
report_checks -path_delay max -scenes ss -through $next -format full -digits 1
report_checks -path_delay min -scenes ff -through $next -format full -digits 1
report_checks -path_delay max -scenes ss -through $value_new -format full -digits 1
report_checks -path_delay min -scenes ff -through $value_new -format full -digits 1
report_clock_figures drops_eco
if {$violations} { error "drops eco: $violations routing violations left, see $drc_report" }
if {[llength $changed] || $removed} { error "drops eco: cells changed: [lrange $changed 0 9]" }
