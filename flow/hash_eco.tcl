source [file dirname [info script]]/common.tcl
stage_settings floorplan
stage_settings cts
stage_settings route
stage_settings hash_eco
source [file dirname [info script]]/cone.tcl
load_stage start
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $pnr_dir/reports
file mkdir $report_dir

foreach scene $scenes {
  read_spef -corner $scene [file join $::env(ECO_SPEF_DIR) vfe_top_$scene.spef]
}
report_stage_timing start

# worst paths that start at the voxel registers, whose outputs gain loads
proc report_voxel_paths {stage} {
  set starts [get_cells $::cone_start_pattern]
  foreach scene $::scenes {
    set line "$stage $scene: paths from the voxel registers"
    foreach {delay check} {max setup min hold} {
      with_output_to_variable text {
        report_checks -from $starts -path_delay $delay -scenes $scene -format end
      }
      set slack none
      regexp -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text -> slack
      append line ", $check $slack"
    }
    puts $line
  }
}
report_voxel_paths start

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend nets [$iterm getNet]
  }
  return $nets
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

# old cone: the fan-in of the digit-sum D pins back to register outputs
set end_insts {}
foreach inst [$block getInsts] {
  if {[string match $cone_end_pattern [$inst getName]]} { lappend end_insts $inst }
}
set old_cone [dict create]
set queue [lmap inst $end_insts { $inst findITerm D }]
while {[llength $queue]} {
  set sink [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [driver_of [$sink getNet]]
  if {$driver eq ""} { error "hash eco: net [[$sink getNet] getName] has no driver" }
  set inst [$driver getInst]
  if {[is_register $inst] || [dict exists $old_cone [$inst getName]]} continue
  dict set old_cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue $iterm }
  }
}

# cells of the cone that also drive other logic stay
set end_names [lmap inst $end_insts { $inst getName }]
proc feeds_outside {inst kept} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    foreach load [$net getITerms] {
      set load_name [[$load getInst] getName]
      if {$load eq $iterm || [dict exists $kept $load_name]} continue
      if {$load_name in $::end_names && [[$load getMTerm] getName] eq "D"} continue
      return 1
    }
  }
  return 0
}
set removed $old_cone
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $removed {
    if {[feeds_outside $inst $removed]} {
      dict unset removed $name
      set changed 1
    }
  }
}
puts "hash eco: old cone [dict size $old_cone] cells, [dict size $removed] removed"
set file [open $report_dir/hash_eco_removed.txt w]
dict for {name inst} $removed {
  puts $file "$name [[$inst getMaster] getName]"
}
close $file

# fill is taken out for the new cells and put back where they do not land
set fill_before {}
foreach inst [$block getInsts] {
  if {![string match $fill_pattern [$inst getName]]} continue
  lappend fill_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
global_route -start_incremental

# old cells out, with the nets that only they used
set old_x 0.0
set old_y 0.0
set touched_nets [dict create]
dict for {name inst} $removed {
  set box [$inst getBBox]
  set old_x [expr {$old_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set old_y [expr {$old_y + ([$box yMin] + [$box yMax]) / 2.0}]
  foreach net [signal_nets $inst] { dict set touched_nets [$net getName] 1 }
  odb::dbInst_destroy $inst
}
set old_x [expr {$old_x / max(1, [dict size $removed])}]
set old_y [expr {$old_y / max(1, [dict size $removed])}]
foreach end $end_insts {
  set iterm [$end findITerm D]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    dict set touched_nets [$net getName] 1
  }
}
set dropped 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr dropped
  }
}
puts "hash eco: $dropped nets dropped"

# new cone from the patched netlist; register outputs keep their nets
set cone_file [open $::env(ECO_CONE)]
set lines [split [string trim [read $cone_file]] \n]
close $cone_file
set net_map [dict create]
foreach line $lines {
  if {[lindex $line 0] ne "input"} continue
  lassign $line - net_name source_inst source_pin
  set inst [$block findInst $source_inst]
  if {$inst eq "NULL"} { error "hash eco: register $source_inst is not in the layout" }
  set source_net [[$inst findITerm $source_pin] getNet]
  if {$source_net eq "NULL"} { error "hash eco: $source_inst/$source_pin drives no net" }
  dict set net_map $net_name $source_net
  dict set touched_nets [$source_net getName] 1
}
proc mapped_net {name} {
  if {![dict exists $::net_map $name]} {
    set net [odb::dbNet_create $::block "${::eco_prefix}_net_[incr ::eco_net_count]"]
    dict set ::net_map $name $net
    dict set ::touched_nets [$net getName] 1
  }
  dict get $::net_map $name
}
set eco_net_count 0
set new_insts {}
set count 0
foreach line $lines {
  if {[lindex $line 0] ne "cell"} continue
  lassign $line - source_name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "hash eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master "${eco_prefix}_[incr count]"]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [mapped_net $net_name]
  }
  lappend new_insts $inst
}
foreach line $lines {
  if {[lindex $line 0] ne "end"} continue
  lassign $line - end_name net_name
  set end [$block findInst $end_name]
  if {$end eq "NULL"} { error "hash eco: end register $end_name is not in the layout" }
  [$end findITerm D] connect [mapped_net $net_name]
}
global_connect
puts "hash eco: [llength $new_insts] cells added, $eco_net_count nets added"

# start every new cell where the old cone lay, then move each to the mean of
# the cells it connects to; the rest of the layout is locked while the new
# cells are legalized
foreach inst $new_insts {
  $inst setLocation [expr {round($old_x)}] [expr {round($old_y)}]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < $spread_rounds} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach net [signal_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        set box [$other getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr pins
      }
    }
    if {$pins} { $inst setLocation [expr {round($sum_x / $pins)}] [expr {round($sum_y / $pins)}] }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# repair touches the new cells and their nets alone
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]]} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
report_stage_timing placed
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# old fill back on every site that no new cell took, new fill in the gaps
set new_boxes [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach fill $fill_before {
  lassign $fill name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "hash eco: [llength $fill_before] fill cells, $restored put back"
filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect
check_placement

# nets whose pins changed or moved are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {[dict exists $touched_nets $name] || ![dict exists $pin_counts $name] \
    || [dict get $pin_counts $name] != [llength [$net getITerms]]}]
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
  if {!$changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "hash eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/hash_eco_congestion.rpt

set drc_report $report_dir/hash_eco_drc.rpt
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
puts "hash eco: $violations routing violations"
set antennas [check_antennas -report_file $report_dir/hash_eco_antenna.rpt]
puts "hash eco: $antennas antenna violations"

# cells that are new, gone or moved against the start
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  incr kept
  if {[dict get $before $name] ne [placement_of $inst]} { incr moved }
}
puts "hash eco: $kept start cells kept, $moved of them moved or resized"

save_stage hash_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/hash_eco.spef
read_spef $pnr_dir/hash_eco.spef
report_stage_timing hash_eco
report_voxel_paths hash_eco
report_checks -path_delay max -scenes ss -to [get_pins -of_objects [get_cells $end_names] -filter "name == D"] \
  -format full -digits 1
report_clock_figures hash_eco
if {$violations} { error "hash eco: $violations routing violations left, see $drc_report" }
