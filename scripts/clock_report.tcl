set script_dir [file dirname [info script]]
source $script_dir/../flow/common.tcl
source $script_dir/../flow/settings/cts.tcl

set corner $::env(CLOCK_CORNER)
set layout $::env(CLOCK_LAYOUT)
set spef $::env(CLOCK_SPEF)
set power_table build/signoff/vfe/power/instances.tsv
if {[info exists ::env(CLOCK_POWER)]} { set power_table $::env(CLOCK_POWER) }
set worst_count 5

proc fail {message} {
  puts "FAIL clock_report: $message"
  exit 1
}

proc report {name value} { puts "clock_report $name $value" }

proc ps {value} { format %.1f $value }

foreach file [list $layout $spef] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# one corner a session
set scenes [list $corner]
if {[catch {
  read_db $layout
  source $script_dir/../flow/timing.tcl
  set ::clock_tree_built 1
  read_constraints
  source $platform/setRC.tcl
  read_spef $spef
} message]} {
  fail "loading $layout with $spef: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $layout" }
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {master} { regexp {^(BUF|INV|CKINV|HB)[0-9x]} $master }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc sta_name {inst} { string map {\\ {}} [$inst getName] }

# rising-edge arrival midway between early and late, in ps
array set arrival_cache {}
proc arrival {pin} {
  if {![info exists ::arrival_cache($pin)]} {
    set times [clock_arrival $pin $::corner]
    set ::arrival_cache($pin) [expr {[llength $times] ? ([lindex $times 0] + [lindex $times 1]) / 2.0 : ""}]
  }
  return $::arrival_cache($pin)
}

proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} { lappend times $time }
  }
  return $times
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} { return $iterm }
  }
  return NULL
}

# insertion at the registers
foreach clock {clk lite_clk} {
  set times [arrivals [register_clock_pins $clock]]
  if {![llength $times]} { fail "no clock arrival at the registers of $clock" }
  set times [lsort -real $times]
  set mean_of($clock) [mean $times]
  report $corner.$clock.registers [llength $times]
  report $corner.$clock.insertion_min_ps [ps [lindex $times 0]]
  report $corner.$clock.insertion_mean_ps [ps $mean_of($clock)]
  report $corner.$clock.insertion_max_ps [ps [lindex $times end]]
}
report $corner.lite_clk_minus_clk_ps [ps [expr {$mean_of(lite_clk) - $mean_of(clk)}]]

set times [lsort -real [arrivals [register_clock_pins clk u_core.u_mlp.u_lanes.*]]]
if {![llength $times]} { fail "no clock arrival at the lane array" }
report $corner.lanes.registers [llength $times]
report $corner.lanes.skew_ps [ps [expr {[lindex $times end] - [lindex $times 0]}]]

# registers behind an SRAM input, through at most fanin_depth gates; repeaters
# and hold cells are passed without counting
proc fanin_registers {iterms} {
  set registers {}
  set seen {}
  set frontier [lmap iterm $iterms { list $iterm 0 }]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item iterm level
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[string match SDFH* [$master getName]]} {
        lappend registers $inst
        continue
      }
      set level [expr {$level + ![is_repeater [$master getName]]}]
      if {$level > $::fanin_depth} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend next [list $input $level] }
      }
    }
    set frontier $next
  }
  lsort -unique $registers
}

set srams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
if {![llength $srams]} { fail "no SRAM in $layout" }
foreach sram $srams {
  if {![regexp {\.u_([a-z0-9]+)\.u_macro$} [$sram getName] -> short]} { set short [$sram getName] }
  set inputs [lmap iterm [$sram getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" ? $iterm : [continue]}
  }]
  set registers [fanin_registers $inputs]
  set pin_time [arrival [sta::db_to_sta_pin [clock_pin_of $sram]]]
  set times [arrivals [lmap inst $registers { sta::db_to_sta_pin [clock_pin_of $inst] }]]
  if {$pin_time eq "" || ![llength $times]} { fail "no clock arrival at [$sram getName] or its registers" }
  report $corner.sram.$short.registers [llength $times]
  report $corner.sram.$short.pin_ps [ps $pin_time]
  report $corner.sram.$short.registers_ps [ps [mean $times]]
  report $corner.sram.$short.offset_ps [ps [expr {[mean $times] - $pin_time}]]
}

# clock gate ahead of a clock pin
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [sta_name $inst] }
    if {![is_repeater $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# worst setup paths, in the slow session
# register to register only, so that both ends have a clock pin
if {$corner eq "ss"} {
  set setup_count 10
  set paths [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count $setup_count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] < $setup_count} { fail "[llength $paths] register to register setup paths, fewer than $setup_count" }
  set rank 0
  foreach path [lrange $paths 0 [expr {$setup_count - 1}]] {
    incr rank
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path pin]]
    set launch_pin [clock_pin_of [[sta::sta_to_db_pin [$path startpoint]] getInst]]
    set capture_pin [clock_pin_of [[sta::sta_to_db_pin [$path pin]] getInst]]
    if {$launch_pin eq "NULL" || $capture_pin eq "NULL"} { fail "no register clock pin on the setup path from $start to $end" }
    set slack [expr {[$path slack] * 1e12}]
    # late launch and early capture, as the setup check takes them
    set launch [lindex [clock_arrival [sta::db_to_sta_pin $launch_pin] $corner] 1]
    set capture [expr {[$path target_clk_delay] * 1e12}]
    set crpr [expr {[$path crpr] * 1e12}]
    foreach value [list $slack $launch $capture $crpr] {
      if {![string is double -strict $value] || abs($value) > 1e6} { fail "cannot read the slack or clocks of the setup path from $start to $end" }
    }
    report $corner.setup_path.$rank.slack_ps [ps $slack]
    report $corner.setup_path.$rank.start $start
    report $corner.setup_path.$rank.end $end
    report $corner.setup_path.$rank.launch_ps [ps $launch]
    report $corner.setup_path.$rank.capture_ps [ps $capture]
    report $corner.setup_path.$rank.launch_minus_capture_ps [ps [expr {$launch - $capture}]]
    report $corner.setup_path.$rank.crpr_ps [ps $crpr]
    report $corner.setup_path.$rank.launch_gate [clock_gate $launch_pin]
    report $corner.setup_path.$rank.capture_gate [clock_gate $capture_pin]
  }
  report $corner.setup_paths $rank
}

# cell counts, power and the hold cells once, in the fast session, whose
# arrivals the hold breakdown uses
if {$corner ne "ff"} { exit 0 }

proc clock_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![is_repeater $master] && ![string match ICG* $master]} continue
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend cells {*}[clock_cells [$output getNet]] }
    }
  }
  return $cells
}

# clock network
set network {}
foreach clock {clk lite_clk} {
  set net [$block findNet $clock]
  if {$net eq "NULL"} { fail "no net $clock" }
  set counts {buffers 0 gates 0 sram_buffers 0 delay_buffers 0}
  foreach inst [clock_cells $net] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict incr counts gates
      dict lappend network gates $inst
    } elseif {[string match lite_clk_delay* $name]} {
      dict incr counts delay_buffers
      dict lappend network delay_buffers $inst
    } elseif {[string match *.u_macro_clock* $name]} {
      dict incr counts sram_buffers
      dict lappend network sram_buffers $inst
    } else {
      dict incr counts buffers
      dict lappend network buffers $inst
    }
  }
  dict for {kind count} $counts { report $clock.$kind $count }
  set leaves [lsort -unique [lmap pin [register_clock_pins $clock] { [sta::sta_to_db_pin $pin] getNet }]]
  report $clock.leaves [llength $leaves]
}

# clock share of the sign-off power table
if {![file readable $power_table]} { fail "cannot read $power_table" }
set channel [open $power_table]
set header [split [gets $channel] \t]
set name_column [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} { fail "$power_table has no instance or total_w column" }
set table_total 0.0
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set power [lindex $fields $total_column]
  if {![string is double -strict $power]} { fail "$power_table: cannot read '$line'" }
  set power_of([lindex $fields $name_column]) $power
  set table_total [expr {$table_total + $power}]
}
close $channel
if {![array size power_of]} { fail "$power_table is empty" }
set clock_total 0.0
set missing {}
dict for {kind cells} $network {
  set sum 0.0
  foreach inst $cells {
    set name [sta_name $inst]
    if {![info exists power_of($name)]} {
      lappend missing $name
      continue
    }
    set sum [expr {$sum + $power_of($name)}]
  }
  report power.$kind.mw [format %.3f [expr {$sum * 1e3}]]
  set clock_total [expr {$clock_total + $sum}]
}
if {[llength $missing]} { fail "[llength $missing] clock cells, such as [lindex $missing 0], are not in $power_table" }
report power.table_total_mw [format %.2f [expr {$table_total * 1e3}]]
report power.clock_mw [format %.3f [expr {$clock_total * 1e3}]]
report power.clock_pct [format %.2f [expr {100.0 * $clock_total / $table_total}]]

# hold cells, followed forward through chains to the pins they drive
proc is_hold_cell {inst} {
  expr {[string match HB* [[$inst getMaster] getName]] || [regexp {^hold[0-9]+$} [$inst getName]]}
}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} { set hold($inst) 1 }
}
if {![array size hold]} { fail "no hold cells in $layout" }

proc served_pins {inst} {
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[info exists ::hold([$iterm getInst])]} {
        lappend pins {*}[served_pins [$iterm getInst]]
      } else {
        lappend pins $iterm
      }
    }
    foreach bterm [$net getBTerms] { lappend pins $bterm }
  }
  return $pins
}

proc is_port {object} { string match *dbBTerm $object }

# worst hold path through a pin at this corner, with its slack less the delay
# of the hold cells on it; taking the cells out would also change the wires,
# so that figure is an estimate
proc hold_path {pin} {
  set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e12}]
  set delay 0.0
  set cells 0
  foreach point [$end points] {
    set iterm [sta::sta_to_db_pin [$point pin]]
    if {$iterm eq "NULL" || [is_port $iterm] || ![info exists ::hold([$iterm getInst])]} continue
    if {[$iterm isInputSignal]} {
      set entry [$point arrival]
    } else {
      set delay [expr {$delay + ([$point arrival] - $entry) * 1e12}]
      incr cells
    }
  }
  list [$end startpoint] [$end pin] $slack [expr {$slack - $delay}] $cells
}

set group_names {scan sram port lanes crossing csr other}
proc end_group {end start} {
  set iterm [sta::sta_to_db_pin $end]
  if {$iterm eq "NULL" || [is_port $iterm]} { return other }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} { return scan }
  if {[$master isBlock]} { return sram }
  if {[string first / [get_full_name $start]] < 0} { return port }
  foreach {pattern group} {u_core.u_mlp.u_lanes.* lanes u_crossing.* crossing u_csr.* csr} {
    if {[string match $pattern [$inst getName]]} { return $group }
  }
  return other
}

# each cell goes to the first group, in the order above, among the ends it serves
foreach group $group_names {
  set cells_in($group) 0
  set area_in($group) 0.0
}
set pin_paths {}
set ends {}
set unconstrained 0
set split_cells 0
foreach inst [array names hold] {
  set groups {}
  foreach pin [lsort -unique [served_pins $inst]] {
    if {![dict exists $pin_paths $pin]} {
      set path {}
      if {![is_port $pin]} { set path [hold_path [sta::db_to_sta_pin $pin]] }
      if {![llength $path]} { incr unconstrained }
      dict set pin_paths $pin $path
    }
    set path [dict get $pin_paths $pin]
    if {![llength $path]} {
      lappend groups other
      continue
    }
    lassign $path start end slack bare
    set group [end_group $end $start]
    set key [get_full_name $end]
    if {![dict exists $ends $key] || $bare < [lindex [dict get $ends $key] 4]} {
      dict set ends $key [list $group {*}$path]
    }
    lappend groups $group
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] > 1} { incr split_cells }
  set group [lindex [lmap name $group_names { expr {$name in $groups ? $name : [continue]} }] 0]
  if {$group eq ""} { set group other }
  set master [$inst getMaster]
  incr cells_in($group)
  set area_in($group) [expr {$area_in($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total_area 0.0
foreach group $group_names {
  set total_area [expr {$total_area + $area_in($group)}]
  set ends_in($group) {}
}
dict for {key entry} $ends { lappend ends_in([lindex $entry 0]) $key }
set delay_cells [llength [lmap inst [array names hold] { expr {[string match HB* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
report hold.cells [array size hold]
report hold.delay_cells $delay_cells
report hold.buffers [expr {[array size hold] - $delay_cells}]
report hold.area_um2 [format %.2f $total_area]
report hold.cells_serving_several_groups $split_cells
report hold.pins_without_hold_path $unconstrained
foreach group $group_names {
  report hold.$group.cells $cells_in($group)
  report hold.$group.area_um2 [format %.2f $area_in($group)]
  report hold.$group.ends [llength $ends_in($group)]
}

set macros {}
foreach key $ends_in(sram) {
  if {[regexp {\.u_([a-z0-9]+)\.u_macro/} $key -> short]} { dict incr macros $short }
}
foreach short [lsort [dict keys $macros]] { report hold.sram.ends.$short [dict get $macros $short] }

# units of the ends left in other
set units {}
foreach key $ends_in(other) {
  set parts [split $key .]
  dict incr units [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .]
}
foreach unit [lsort [dict keys $units]] { report hold.other.ends.$unit [dict get $units $unit] }

proc leaf_of {inst} {
  set pin [clock_pin_of $inst]
  expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}
}

# scan ends with hold cells whose launch flop hangs on another clock leaf
set other_leaf 0
set same_leaf 0
foreach key $ends_in(scan) {
  lassign [dict get $ends $key] - start end
  set launch [sta::sta_to_db_pin $start]
  if {$launch eq "NULL" || [is_port $launch]} continue
  if {[leaf_of [$launch getInst]] eq [leaf_of [[sta::sta_to_db_pin $end] getInst]]} { incr same_leaf } else { incr other_leaf }
}
report hold.scan.ends_same_leaf $same_leaf
report hold.scan.ends_other_leaf $other_leaf

# every flop-to-flop scan hop, with or without hold cells
set hops 0
set hops_other_leaf 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set driver NULL
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
  incr hops
  if {[leaf_of [$driver getInst]] ne [leaf_of $inst]} { incr hops_other_leaf }
}
report hold.scan.hops $hops
report hold.scan.hops_other_leaf $hops_other_leaf

# worst ends of each group by slack without their hold cells; launch is the
# early clock arrival at the launch register, capture the late one at the end
proc clock_time {inst index} {
  set pin [clock_pin_of $inst]
  if {$pin eq "NULL"} { return - }
  set times [clock_arrival [sta::db_to_sta_pin $pin] $::corner]
  expr {[llength $times] ? [ps [lindex $times $index]] : "-"}
}
puts "hold_end [format "%-9s %-56s %5s %7s %7s %7s %7s  %s" group end cells launch capture slack bare start]"
foreach group $group_names {
  set rows {}
  foreach key $ends_in($group) {
    lassign [dict get $ends $key] - start end slack bare cells
    set launch_pin [sta::sta_to_db_pin $start]
    set launch [expr {$launch_pin eq "NULL" || [is_port $launch_pin] ? "-" : [clock_time [$launch_pin getInst] 0]}]
    set end_pin [sta::sta_to_db_pin $end]
    set capture [expr {$end_pin eq "NULL" || [is_port $end_pin] ? "-" : [clock_time [$end_pin getInst] 1]}]
    lappend rows [list $bare [format "%-9s %-56s %5d %7s %7s %7s %7s  %s" $group $key $cells \
      $launch $capture [ps $slack] [ps $bare] [get_full_name $start]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$worst_count - 1}]] {
    puts "hold_end [lindex $row 1]"
  }
}
exit 0
