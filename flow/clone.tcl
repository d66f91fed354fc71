source [file dirname [info script]]/common.tcl
stage_settings clone
load_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]

proc is_repeater {inst} { regexp {^(BUF|INV|HB)[0-9x]} [[$inst getMaster] getName] }
proc is_inverter {inst} { string match INV* [[$inst getMaster] getName] }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# loads behind buffers and inverters, each with the count of inverters on its
# way; scan inputs are left to the stitching
proc leaf_loads {net parity} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend leaves {*}[leaf_loads $next [expr {$parity ^ [is_inverter $inst]}]]
      }
    } else {
      lappend leaves [list $iterm $parity]
    }
  }
  return $leaves
}

# halves along the longer side until each part fits one driver, with the
# loads shared out evenly over the fewest drivers
set group_size [expr {$max_loads - $scan_loads - $spare_loads}]
proc split_by_place {leaves} {
  set size $::group_size
  set count [llength $leaves]
  if {$count <= $size} { return [list $leaves] }
  set xs [lmap leaf $leaves { lindex [center [lindex $leaf 0]] 0 }]
  set ys [lmap leaf $leaves { lindex [center [lindex $leaf 0]] 1 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed [lmap leaf $leaves { list [lindex [center [lindex $leaf 0]] $axis] $leaf }]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set drivers [expr {($count + $size - 1) / $size}]
  set first [expr {($count * (($drivers + 1) / 2) + $drivers - 1) / $drivers}]
  concat [split_by_place [lrange $sorted 0 $first-1]] [split_by_place [lrange $sorted $first end]]
}

proc centroid {leaves} {
  set x 0
  set y 0
  foreach leaf $leaves {
    lassign [center [lindex $leaf 0]] lx ly
    incr x $lx
    incr y $ly
  }
  list [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]
}

proc place_at {inst point} {
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# repeaters left without loads go, from the leaves up
proc remove_idle_repeaters {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst]} continue
    set next [output_net $inst]
    remove_idle_repeaters $next
    if {$next eq "NULL" || ([llength [$next getITerms]] <= 1 && [llength [$next getBTerms]] == 0)} {
      if {$next ne "NULL"} { odb::dbNet_destroy $next }
      odb::dbInst_destroy $inst
    }
  }
}

set clones 0
set registers {}
foreach pattern $clone_patterns {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} { lappend found [$inst getName] }
  }
  set found [lsort $found]
  if {![llength $found]} { error "no register matches $pattern" }
  lappend registers {*}$found
}

foreach name $registers {
  set register [$block findInst $name]
  set q_net [[$register findITerm QN] getNet]
  set groups [split_by_place [leaf_loads $q_net 0]]
  if {[llength $groups] < 2} continue

  # the group nearest the register keeps it
  lassign [center [$register findITerm QN]] rx ry
  set keyed {}
  foreach group $groups {
    lassign [centroid $group] gx gy
    lappend keyed [list [expr {abs($gx - $rx) + abs($gy - $ry)}] $group]
  }
  set groups [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$register getMaster] ${name}_clone$index]
    foreach pin {D CLK SE} {
      [$clone findITerm $pin] connect [[$register findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block ${name}_clone${index}_qn]
    [$clone findITerm QN] connect $clone_net
    [$clone findITerm SI] connect $clone_net
    place_at $clone [centroid $group]

    set inverted [lmap leaf $group { expr {[lindex $leaf 1] ? $leaf : [continue]} }]
    if {[llength $inverted]} {
      set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] ${name}_clone${index}_inv]
      set inverted_net [odb::dbNet_create $block ${name}_clone${index}_q]
      [$inverter findITerm A] connect $clone_net
      [$inverter findITerm Y] connect $inverted_net
      place_at $inverter [centroid $inverted]
    }
    foreach leaf $group {
      lassign $leaf iterm parity
      $iterm disconnect
      $iterm connect [expr {$parity ? $inverted_net : $clone_net}]
    }
    incr clones
  }
  remove_idle_repeaters $q_net
  puts "clone: $name drives [llength [lindex $groups 0]] loads, [expr {[llength $groups] - 1}] clones"
}
global_connect
puts "clone: $clones clones"

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage clone
