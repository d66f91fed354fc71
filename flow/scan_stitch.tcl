source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings/scan_stitch.tcl
load_stage clone

set block [ord::get_db_block]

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

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a scan output leaves its constant driver, and drivers left idle go
proc free_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} break
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    odb::dbNet_destroy $net
    if {$driver eq ""} break
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
}

# scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} { error "no clock port for [$inst getName]" }
  dict lappend flops $port $inst
}

set report [open $pnr_dir/scan_chains.rpt w]
foreach {port count first_port} $scan_chains {
  if {![dict exists $flops $port]} { error "no scan flop on $port" }
  set members [dict get $flops $port]

  # bands from south to north with lengths balanced to one flop, each
  # threaded east and west in turn
  set keyed [lmap inst $members { list {*}[location $inst] $inst }]
  set by_y [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]
  set total [llength $by_y]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set band [lrange $by_y $start [expr {$start + $length - 1}]]
    incr start $length
    set order [expr {$chain % 2 ? "-decreasing" : "-increasing"}]
    set band [lmap entry [lsort -integer $order -index 0 $band] { lindex $entry 2 }]

    set index [expr {$first_port + $chain}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan port $index" }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach inst $band {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $net
      set net [net_of [$inst findITerm QN] "[$inst getName]_qn"]
    }
    free_port $scan_out
    $scan_out connect $net
    set line "chain $index $port [llength $band] [[lindex $band 0] getName] [[lindex $band end] getName]"
    puts $report $line
    puts "scan stitch: $line"
  }
}
close $report


estimate_parasitics -placement
report_worst_slack -max
report_tns
check_design

save_stage scan_stitch
