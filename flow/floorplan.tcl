source [file dirname [info script]]/common.tcl
stage_settings floorplan

read_verilog $::env(NETLIST)
link_design vfe_top
read_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# core from the netlist's cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# an even row count keeps the rails in pairs, and sites = rows * rows_to_sites
# makes the core exactly 3:2
set rows_to_sites [expr {$aspect_ratio * $row_height / $site_width}]
set rows [expr {2 * round(sqrt($core_area / $aspect_ratio) / $row_height / 2)}]
set sites [expr {round($rows * $rows_to_sites)}]
# a grade that drops into an earlier release's slot keeps its core
if {[info exists core_rows]} {
  set rows $core_rows
  set sites $core_sites
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin_x [expr {$margin_sites * $site_width}]
set margin_y [expr {$margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $rows $sites $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# macro places snap to a step that is a whole number of rows and of the M4
# tracks that the macro pins sit on
set core_west $margin_x
set core_south $margin_y
set core_east [expr {$margin_x + $core_width}]
set core_north [expr {$margin_y + $core_height}]
proc snap_x {x} { expr {$::margin_x + round(($x - $::margin_x) / $::site_width) * $::site_width} }
proc snap_y {y {round ceil}} {
  set steps [expr {$y / $::macro_step}]
  expr {($round eq "ceil" ? ceil($steps) : floor($steps)) * $::macro_step}
}
proc macro_of {wrapper} {
  set found [$::block findInst $wrapper.u_macro]
  if {$found eq "NULL"} { error "no macro instance $wrapper.u_macro" }
  return $found
}
proc size_of {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
proc put_macro {inst x y orient {round ceil}} {
  place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y $round]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($::macro_halo * $::dbu)}]
  $inst setHalo $halo $halo $halo $halo
}

# weights: WB above WA at the west edge, mirrored so the pins face east
set wa [macro_of u_core.u_mlp.u_weights.u_wa]
set wb [macro_of u_core.u_mlp.u_weights.u_wb]
set weight_height [lindex [size_of $wa] 1]
set wa_south [expr {$core_south + $crossing_band}]
put_macro $wa $core_west $wa_south MY
put_macro $wb $core_west [expr {[snap_y $wa_south] + $weight_height + $weight_gap}] MY

# hash and site list on the north edge beside the quantizer, pins east
set x [expr {$core_west + $hash_west}]
foreach wrapper {u_core.u_hash.u_h0 u_core.u_hash.u_h1 u_core.u_sites.u_al} {
  set inst [macro_of $wrapper]
  lassign [size_of $inst] width height
  put_macro $inst $x [expr {$core_north - $height}] MY floor
  set x [expr {$x + $width + $hash_channel}]
}

# features in one row on the crossing band at the east, pins west to the max-pool
set x $core_east
foreach wrapper {u_core.u_mlp.u_pool.u_f3 u_core.u_mlp.u_pool.u_f2 u_core.u_mlp.u_pool.u_f1 u_core.u_mlp.u_pool.u_f0} {
  set inst [macro_of $wrapper]
  lassign [size_of $inst] width height
  set x [expr {$x - $width}]
  put_macro $inst $x [expr {$core_south + $crossing_band}] R0
  set x [expr {$x - $feature_channel}]
}

# crossing stages at the west and east ends of the south band
proc stage_region {name x1 x2 pattern} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($::core_south * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round(($::core_south + $::crossing_band - $::macro_halo) * $::dbu)}]
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  if {$count == 0} { error "region $name: no instance matches $pattern" }
  puts "region $name: $count instances"
}
stage_region crossing_stage1 $core_west [expr {$core_west + $stage_reach}] u_crossing.stage1_q*
stage_region crossing_stage2 [expr {$core_east - $stage_reach}] $core_east u_crossing.stage2_q*

# a pin drawn as place_pins draws them: 24 nm wide and 84 nm deep, centred
# on its track
proc put_pin {edge name layer along} {
  set width 0.024
  set depth 0.084
  switch $edge {
    north { set location [list $along [expr {$::die_height - $depth / 2}]]; set size [list $width $depth] }
    south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
    west { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
    east { set location [list [expr {$::die_width - $depth / 2}] $along]; set size [list $depth $width] }
    default { error "no edge $edge" }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

proc read_pin_file {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set ports [llength [$::block getBTerms]]
  if {[llength $lines] != $ports} { error "pin file $path: [llength $lines] pins for $ports ports" }
  return $lines
}

# pins where a grade's settings name an earlier release's pin order file
proc place_pins_from {path} {
  set lines [read_pin_file $path]
  foreach line $lines {
    lassign $line edge order name layer along
    put_pin $edge $name $layer $along
  }
  puts "pins: [llength $lines] from $path"
}

# pins in the order and on the layers of an earlier release's pin order file,
# each group moved as a whole to the start of its stretch on the new edge, so
# that neighbours keep their spacing and every pin stays on its track
proc place_pins_in_order {path groups} {
  set lines [read_pin_file $path]
  set edges {top north bottom south left west right east}
  set placed 0
  foreach {edge from to patterns} $groups {
    set names [port_order $patterns]
    set members [lsort -integer -index 1 [lmap line $lines { expr {[lindex $line 2] in $names ? $line : [continue]} }]]
    if {[llength $members] != [llength $names]} { error "pin file $path: [llength $members] of [llength $names] pins of $patterns" }
    lassign [lindex $members 0] first_edge - - layer first_along
    if {$first_edge ne [dict get $edges $edge]} { error "pin file $path: $patterns on the $first_edge edge, not $edge" }
    if {$edge in {top bottom}} {
      set start [expr {$from * $::die_width}]
      set tracks [[$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    } else {
      set start [expr {$::core_south + $from}]
      set tracks [[$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
    }
    set track [lsearch -bisect -integer $tracks [expr {round($start * $::dbu)}]]
    set start [expr {double([lindex $tracks [expr {$track + 1}]]) / $::dbu}]
    foreach line $members {
      lassign $line pin_edge order name pin_layer along
      if {$pin_edge ne $first_edge} { error "pin file $path: $name on the $pin_edge edge, not $first_edge" }
      put_pin $pin_edge $name $pin_layer [format %.3f [expr {$start + $along - $first_along}]]
      incr placed
    }
  }
  if {$placed != [llength $lines]} { error "pin file $path: $placed of [llength $lines] pins in the groups" }
  puts "pins: $placed in the order of $path"
}

# pins
proc port_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lmap port [get_ports $pattern] { get_name $port }]
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}
if {[info exists pin_file]} {
  place_pins_from $pin_file
} elseif {[info exists pin_order_file]} {
  place_pins_in_order $pin_order_file $pin_groups
} else {
  foreach {edge from to ports} $pin_groups {
    if {$edge in {top bottom}} {
      set region "$edge:[expr {$from * $die_width}]-[expr {$to * $die_width}]"
    } else {
      set region "$edge:[expr {$core_south + $from}]-[expr {$core_south + $to}]"
    }
    set names [port_order $ports]
    set_io_pin_constraint -pin_names $names -region $region
    set_io_pin_constraint -pin_names $names -group -order
  }
  # 288 crossing pins share 20 um of edge, so pins may stand on adjacent tracks
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 1 -min_distance_in_tracks
}

# pin order of the floorplan, read by the pin order check before routing
stage_settings finish
write_pin_order $pnr_dir/floorplan.pins $edge_tolerance

save_stage floorplan
