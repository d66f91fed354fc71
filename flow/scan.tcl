# clock port of a register, through clock gates and buffers
proc clock_port {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_port [$input getNet]] }
    }
  }
  return ""
}

# scan flops by clock port
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} { error "no clock port for [$inst getName]" }
    dict lappend flops $port $inst
  }
  return $flops
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# a net left with a driver and no load goes, and so do repeaters left idle
# behind it; a scan output leaves its constant driver the same way
proc drop_idle {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} return
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver ne "" && [[$driver getMaster] isSequential]} return
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
}

# one chain from scan_in[index] through the flops in order to scan_out[index].
# A flop that chain_end_avoid names never ends a chain: a spare flop there
# would share its output with the scan output, which a metal fix could not
# give the port buffer of its own that such an output needs.
proc stitch_chain {block index flops} {
  set last [llength $flops]
  while {$last > 0 && [string match $::chain_end_avoid [[lindex $flops $last-1] getName]]} { incr last -1 }
  if {$last > 0 && $last < [llength $flops]} {
    set flops [concat [lreplace $flops $last-1 $last-1] [list [lindex $flops $last-1]]]
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan port $index" }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set input [$inst findITerm SI]
    set old [$input getNet]
    $input disconnect
    if {$old ne "NULL" && $old ne $net} { drop_idle $old }
    $input connect $net
    set net [net_of $block [$inst findITerm QN] "[$inst getName]_qn"]
  }
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {$old ne $net} { drop_idle $old }
  }
  $scan_out connect $net
}

# leaves cut into chains balanced to one flop: rows south to north, each
# row cut west to east, then within a chain the leaves latest first and the
# flops of a leaf latest first; a leaf is a list of {x y arrival inst}
proc leaf_chains {leaves count} {
  set centred {}
  foreach leaf $leaves {
    set x 0.0
    set y 0.0
    set arrival 0.0
    foreach flop $leaf {
      set x [expr {$x + [lindex $flop 0]}]
      set y [expr {$y + [lindex $flop 1]}]
      set arrival [expr {$arrival + [lindex $flop 2]}]
    }
    set size [llength $leaf]
    lappend centred [list [expr {$x / $size}] [expr {$y / $size}] [expr {$arrival / $size}] [lsort -real -decreasing -index 2 $leaf]]
  }
  set total 0
  foreach leaf $leaves { incr total [llength $leaf] }
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend lengths [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
  }
  set rows [expr {max(1, int(round(sqrt($count))))}]
  while {$count % $rows} { incr rows -1 }
  set per_row [expr {$count / $rows}]

  set chains {}
  set rest [lsort -real -index 1 $centred]
  for {set row 0} {$row < $rows} {incr row} {
    set row_lengths [lrange $lengths [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    set row_total [tcl::mathop::+ {*}$row_lengths]
    lassign [take_flops $rest $row_total] row_leaves rest
    set row_rest [lsort -real -index 0 $row_leaves]
    foreach length $row_lengths {
      lassign [take_flops $row_rest $length] chain_leaves row_rest
      set members {}
      foreach leaf [lsort -real -decreasing -index 2 $chain_leaves] {
        foreach flop [lindex $leaf 3] { lappend members [lindex $flop 3] }
      }
      lappend chains $members
    }
  }
  return $chains
}

# the first leaves up to a number of flops, the last one split if needed
proc take_flops {leaves wanted} {
  set taken {}
  while {$wanted > 0 && [llength $leaves]} {
    set leaf [lindex $leaves 0]
    set flops [lindex $leaf 3]
    if {[llength $flops] <= $wanted} {
      lappend taken $leaf
      incr wanted -[llength $flops]
      set leaves [lrange $leaves 1 end]
    } else {
      lappend taken [lreplace $leaf 3 3 [lrange $flops 0 [expr {$wanted - 1}]]]
      set leaves [lreplace $leaves 0 0 [lreplace $leaf 3 3 [lrange $flops $wanted end]]]
      set wanted 0
    }
  }
  list $taken $leaves
}
