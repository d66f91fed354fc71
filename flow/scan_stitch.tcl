source [file dirname [info script]]/common.tcl
stage_settings scan_stitch
load_stage $::env(STITCH_FROM)

set block [ord::get_db_block]

source [file dirname [info script]]/scan.tcl
set flops [scan_flops $block]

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
    stitch_chain $block $index $band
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
