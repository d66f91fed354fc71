source [file dirname [info script]]/common.tcl
stage_settings clone
load_stage repair_place

set block [ord::get_db_block]
set report_dir $pnr_dir/reports
file mkdir $report_dir
estimate_parasitics -placement

# timing at the slow corner, ideal clocks
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $report_dir/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/place_hold.rpt
set summary [open $report_dir/place_summary.rpt w]
proc note {line} {
  puts $::summary $line
  puts $line
}
note [format "setup WNS %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
note [format "hold WNS %.1f ps (ideal clocks, no hold repair yet)" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# cells by threshold
set counts [dict create L 0 SL 0 R 0 other 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
note [format "cells %d (LVT %d, SLVT %d, RVT %d), SLVT share %.1f%%, cell area %.1f um2" \
  $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] \
  [expr {100.0 * [dict get $counts SL] / $total}] $area]

# loads of each broadcast register and clone, counted through buffers and inverters
proc leaf_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)[0-9x]} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { incr count [leaf_count [$out getNet]] }
      }
    } else {
      incr count
    }
  }
  return $count
}
set drivers 0
set worst 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set match 0
  foreach pattern $clone_patterns { if {[string match $pattern $name]} { set match 1 } }
  if {!$match || ![string match SDFH* [[$inst getMaster] getName]]} continue
  incr drivers
  set worst [expr {max($worst, [leaf_count [[$inst findITerm QN] getNet]])}]
}
note "broadcast and lane-control drivers $drivers, most loads $worst (limit $max_loads)"
close $summary
