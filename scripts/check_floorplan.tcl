set platform $::env(PLATFORM_DIR)
set settings $::env(SETTINGS_DIR)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan global placed}} { error "CHECK_STAGE is floorplan, global or placed" }
foreach name {floorplan tapcell clone scan_stitch} {
  source $settings/$name.tcl
  # each settings folder's where they differ, in the order of FLOW_GRADE
  if {[info exists ::env(FLOW_GRADE)]} {
    foreach grade $::env(FLOW_GRADE) {
      if {[file exists $settings/$grade/$name.tcl]} { source $settings/$grade/$name.tcl }
    }
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x34 fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc pass {text} { puts "ok   $text" }
proc um {value} { expr {double($value) / $::dbu} }

# outline: 3:2, long side east-west, rows and sites snapped
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
if {abs($die_w / $die_h - $aspect_ratio) > 0.001 || abs($core_w / $core_h - $aspect_ratio) > 0.001} {
  fail [format "outline: die %.3f x %.3f, core %.3f x %.3f um, not %.1f:1 east-west" $die_w $die_h $core_w $core_h $aspect_ratio]
} else {
  pass [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]
}
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_w [$site getWidth]
set row_h [$site getHeight]
if {[$core dx] % $site_w || [$core dy] % $row_h || ([$core xMin] - [$die xMin]) % $site_w || ([$core yMin] - [$die yMin]) % $row_h} {
  fail "outline: core is not a whole number of sites and rows from the die corner"
} else {
  pass "outline: [expr {[$core dx] / $site_w}] sites by [expr {[$core dy] / $row_h}] rows"
}

# utilization of the netlist's cells and macros, at the floorplan
set macros {}
set cells {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isEndCap] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
  } else {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$stage eq "floorplan" && [info exists core_rows]} {
  # a grade with a fixed core: the rows and sites of its settings
  set share [expr {$area / ($core_w * $core_h)}]
  set found_rows [expr {[$core dy] / $row_h}]
  set found_sites [expr {[$core dx] / $site_w}]
  if {$found_rows != $core_rows || $found_sites != $core_sites} {
    fail "outline: core of $found_sites sites by $found_rows rows, not the fixed $core_sites by $core_rows"
  } else {
    pass [format "outline: the fixed core, utilization %.2f%%" [expr {100 * $share}]]
  }
} elseif {$stage eq "floorplan"} {
  set share [expr {$area / ($core_w * $core_h)}]
  if {abs($share - $utilization) > 0.01} {
    fail [format "utilization %.2f%%, not %.0f%% within a point" [expr {100 * $share}] [expr {100 * $utilization}]]
  } else {
    pass [format "utilization %.2f%%" [expr {100 * $share}]]
  }
}

# macros: nine, inside the core, on the grid, fixed, apart
set expected {
  u_core.u_mlp.u_weights.u_wa.u_macro east
  u_core.u_mlp.u_weights.u_wb.u_macro east
  u_core.u_hash.u_h0.u_macro east
  u_core.u_hash.u_h1.u_macro east
  u_core.u_sites.u_al.u_macro east
  u_core.u_mlp.u_pool.u_f0.u_macro west
  u_core.u_mlp.u_pool.u_f1.u_macro west
  u_core.u_mlp.u_pool.u_f2.u_macro west
  u_core.u_mlp.u_pool.u_f3.u_macro west
}
if {[llength $macros] != [dict size $expected]} {
  fail "macros: [llength $macros] found, [dict size $expected] planned"
}
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![dict exists $expected $name]} { fail "macros: $name is not in the plan"; continue }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macros: $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macros: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macros: $name is off the manufacturing grid" }
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    lassign [dict get $boxes [lindex $names $i]] ax1 ay1 ax2 ay2
    lassign [dict get $boxes [lindex $names $j]] bx1 by1 bx2 by2
    if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      fail "macros: [lindex $names $i] overlaps [lindex $names $j]"
    }
  }
}

# pins of each macro face the logic, with a free channel in front of them
foreach inst $macros {
  set name [$inst getName]
  if {![dict exists $expected $name]} continue
  lassign [dict get $boxes $name] x1 y1 x2 y2
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend xs [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
  }
  set pin_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set side [expr {abs($pin_x - $x1) < abs($pin_x - $x2) ? "west" : "east"}]
  set want [dict get $expected $name]
  if {$side ne $want} {
    fail "macros: $name has its pins on the $side edge, not facing the logic to the $want"
    continue
  }
  # the weights' read data fan out over the keep-out, and their other pins
  # need rows beyond it
  set reach [expr {round(2 * $macro_halo * $dbu)}]
  if {[string match u_core.u_mlp.u_weights.* $name]} {
    set reach [expr {round(($weight_keepout + 2 * $macro_halo) * $dbu)}]
  }
  if {$side eq "east"} {
    set front [list $x2 $y1 [expr {$x2 + $reach}] $y2]
  } else {
    set front [list [expr {$x1 - $reach}] $y1 $x1 $y2]
  }
  lassign $front fx1 fy1 fx2 fy2
  if {$fx1 < [$core xMin] || $fx2 > [$core xMax]} {
    fail "macros: $name faces the core edge"
  }
  foreach other $names {
    if {$other eq $name} continue
    lassign [dict get $boxes $other] bx1 by1 bx2 by2
    if {$fx1 < $bx2 && $bx1 < $fx2 && $fy1 < $by2 && $by1 < $fy2} {
      fail "macros: the pin channel of $name is blocked by $other"
    }
  }
  pass "macros: $name at [format {(%.2f, %.2f)} [um $x1] [um $y1]] [$inst getOrient], pins $side"
}

# halos and the keep-out in front of the weight pins hold no cell once the
# cells are legal
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach name $names {
  lassign [dict get $boxes $name] x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]] "halo of $name"
}
set wa [dict get $boxes u_core.u_mlp.u_weights.u_wa.u_macro]
set wb [dict get $boxes u_core.u_mlp.u_weights.u_wb.u_macro]
lappend keepouts [list [lindex $wa 2] [lindex $wa 1] [expr {[lindex $wa 2] + round($weight_keepout * $dbu)}] [lindex $wb 3]] \
  "keep-out in front of the weight pins"
set intruders 0
foreach inst [expr {$stage eq "global" ? {} : [$block getInsts]}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach {zone label} $keepouts {
    lassign $zone zx1 zy1 zx2 zy2
    if {[$box xMin] < $zx2 && $zx1 < [$box xMax] && [$box yMin] < $zy2 && $zy1 < [$box yMax]} {
      if {$intruders < 5} { fail "keep-outs: [$inst getName] lies in the $label" }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "keep-outs: $intruders cells in halos or keep-outs"
} elseif {$stage ne "global"} {
  pass "keep-outs: halos and the weight keep-out are free"
}

# pins on their edges and layers, in the planned stretch
set misplaced 0
foreach {edge from to patterns} $pin_groups {
  foreach pattern $patterns {
    set found 0
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [$block getBTerms] {
      if {![string match $glob [$bterm getName]]} continue
      incr found
      set pin [lindex [$bterm getBPins] 0]
      if {$pin eq ""} { fail "pins: [$bterm getName] has no pin"; incr misplaced; continue }
      set box [lindex [$pin getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $edge {
        top { set on [expr {[$box yMax] == [$die yMax]}]; set at [expr {double($cx) / [$die dx]}] }
        bottom { set on [expr {[$box yMin] == [$die yMin]}]; set at [expr {double($cx) / [$die dx]}] }
        left { set on [expr {[$box xMin] == [$die xMin]}]; set at [expr {[um $cy] - [um [$core yMin]]}] }
        right { set on [expr {[$box xMax] == [$die xMax]}]; set at [expr {[um $cy] - [um [$core yMin]]}] }
      }
      set layers [expr {$edge in {top bottom} ? $pin_layers_vertical : $pin_layers_horizontal}]
      if {!$on || $at < $from - 0.01 || $at > $to + 0.01 || $layer ni $layers} {
        if {$misplaced < 5} { fail "pins: [$bterm getName] is on $layer at [format {(%.2f, %.2f)} [um $cx] [um $cy]], planned on the $edge edge ($from to $to) on $layers" }
        incr misplaced
      }
    }
    if {!$found} { fail "pins: no port matches $pattern" }
  }
}
if {$misplaced} { fail "pins: $misplaced pins off their edge, stretch or layer" } else { pass "pins: every port on its edge and layer" }

# crossing stages near their edges in the south band
foreach {pattern edge} {u_crossing.stage1_q* west u_crossing.stage2_q* east} {
  set count 0
  set far 0
  foreach inst $cells {
    if {![string match $pattern [$inst getName]] || ![$inst isPlaced]} continue
    incr count
    set box [$inst getBBox]
    set reach [expr {$edge eq "west" ? [$box xMax] - [$core xMin] : [$core xMax] - [$box xMin]}]
    if {[um $reach] > $stage_reach + 0.001 || [um [expr {[$box yMax] - [$core yMin]}]] > $crossing_band} { incr far }
  }
  if {$stage eq "floorplan"} continue
  if {$count != 288 || $far} {
    fail "crossing: $count $pattern flops placed, $far beyond $stage_reach um of the $edge edge or out of the band"
  } else {
    pass "crossing: 288 $pattern flops within $stage_reach um of the $edge edge"
  }
}

# signal routing layers
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set bottom_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
if {$bottom_level < 1 || $top_level > 7} { fail "routing: signal layers are $signal_layers, outside M1-M7" }

# signal wires are read from the DEF's NETS section, where each routed
# segment names its layer
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend above [$layer getName] }
}
set high 0
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
set net_name ""
set net_high 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {!$in_nets} continue
  if {[regexp {^END NETS} $line]} break
  if {[regexp {^\s*- (\S+)} $line -> name]} { set net_name $name; set net_high 0 }
  if {!$net_high && [regexp {(ROUTED|NEW) (\S+)} $line -> kind layer] && $layer in $above} {
    if {$high < 5} { puts "above $top_layer: $net_name" }
    incr high
    set net_high 1
  }
}
close $def_file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        if {$high < 5} { puts "above $top_layer: pin [$bterm getName]" }
        incr high
      }
    }
  }
}
if {$high} { fail "routing: $high signal nets or pins above $top_layer" } else { pass "routing: signals on $signal_layers" }

if {$stage ne "floorplan"} {
  # scan chains, traced from each scan input
  proc clock_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_port [$input getNet]] }
      }
    }
    return ""
  }
  # scan inputs and ports behind the buffers that repair put on the chain
  proc scan_loads {net} {
    set flops {}
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lassign [scan_loads [$out getNet]] more_flops more_ports
            lappend flops {*}$more_flops
            lappend ports {*}$more_ports
          }
        }
      }
    }
    list $flops $ports
  }
  set on_chain 0
  set lengths {}
  foreach {port count first_port} $scan_chains {
    for {set chain $first_port} {$chain < $first_port + $count} {incr chain} {
      set bterm [$block findBTerm "scan_in\[$chain\]"]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      set length 0
      set ended 0
      while {$net ne "NULL"} {
        lassign [scan_loads $net] next ports
        if {"scan_out\[$chain\]" in $ports} { set ended 1; break }
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        if {[clock_port [[$flop findITerm CLK] getNet]] ne $port} {
          fail "scan: chain $chain holds [$flop getName], which is not clocked by $port"
        }
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$length > 100000} break
      }
      if {!$ended} {
        fail "scan: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
      }
      dict set lengths $chain $length
      incr on_chain $length
    }
    set group [lmap chain [dict keys $lengths] { expr {$chain >= $first_port && $chain < $first_port + $count ? [dict get $lengths $chain] : [continue]} }]
    if {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group] > 1} {
      fail "scan: the $count chains on $port are not balanced to one flop ($group)"
    }
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
  }
  if {[dict size $lengths] != 17 || $on_chain != $flops} {
    fail "scan: [dict size $lengths] chains hold $on_chain of $flops scan flops"
  } else {
    pass "scan: 17 chains hold all $flops scan flops, lengths [dict values $lengths]"
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
