# fast corner beside the slow one of common.tcl
# the oldest file of each group is taken, because the newer SIMPLE file
# lacks some arcs
set fast_libraries {}
set slow_libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
    read_liberty $file
    lappend fast_libraries $file
    lappend slow_libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set macro_libraries [lmap master $macro_masters { file join $lib_dir $master.lib }]

# a session for one corner's views names that corner alone
if {![info exists scenes]} { set scenes {ss ff} }
if {"ss" in $scenes} { define_scene ss -liberty [concat $slow_libraries $macro_libraries] }
if {"ff" in $scenes} { define_scene ff -liberty [concat $fast_libraries $macro_libraries] }

# early and late arrival of a rising clock edge at a pin, or empty
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc mean_arrival {pins scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set times [clock_arrival $pin $scene]
    if {![llength $times]} continue
    set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
    incr count
  }
  if {!$count} { return "" }
  expr {$sum / $count}
}

# clock pins of the registers of a clock, macros and clock gates left out
proc register_clock_pins {clock {pattern *}} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {![string match SDFH* [get_property $inst ref_name]]} continue
    if {![string match $pattern [get_full_name $inst]]} continue
    lappend pins $pin
  }
  return $pins
}

# latency spread of a group of registers at one corner
proc arrival_spread {pins scene} {
  set low ""
  set high ""
  foreach pin $pins {
    set times [clock_arrival $pin $scene]
    if {![llength $times]} continue
    set late [lindex $times 1]
    if {$low eq "" || $late < $low} { set low $late }
    if {$high eq "" || $late > $high} { set high $late }
  }
  list $low $high
}

# slacks of each corner, in ps
proc report_stage_timing {stage} {
  foreach name $::scenes {
    set scene [sta::find_scene $name]
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# insertion of both clocks and the spread over the lane array
proc report_clock_figures {stage} {
  set core [register_clock_pins clk]
  set lite [register_clock_pins lite_clk]
  set lanes [register_clock_pins clk u_core.u_mlp.u_lanes.*]
  foreach scene $::scenes {
    lassign [arrival_spread $core $scene] core_low core_high
    lassign [arrival_spread $lanes $scene] lane_low lane_high
    puts [format "%s %s: clk mean insertion %.1f ps (%.1f to %.1f), lite_clk mean %.1f ps, lane array spread %.1f ps" \
      $stage $scene [mean_arrival $core $scene] $core_low $core_high [mean_arrival $lite $scene] \
      [expr {$lane_high - $lane_low}]]
  }
}

# the scan enable is held constant in the functional constraints, so repair
# passes its buffer tree by; its slew and load are repaired with the case lifted
proc repair_scan_enable {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin -cap_margin $margin
  read_constraints
}
