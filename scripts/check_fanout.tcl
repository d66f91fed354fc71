set layout $::env(FANOUT_LAYOUT)
set max_loads [expr {[info exists ::env(FANOUT_MAX)] ? $::env(FANOUT_MAX) : 16}]
set patterns {*bcast_act_q* *lane_ctrl_q*}

# layout, from a database or from DEF with the kit's views
if {[string match *.odb $layout]} {
  read_db $layout
} elseif {[string match *.def $layout]} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set channel [open design.json]
  set design [read $channel]
  close $channel
  if {![regexp {"macros"\s*:\s*\[([^\]]*)\]} $design -> macros]} {
    puts "FAIL fanout: design.json lists no macros"
    exit 1
  }
  foreach macro [regexp -all -inline {[A-Za-z0-9_]+} $macros] {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout
} else {
  puts "FAIL fanout: $layout is neither .odb nor .def"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL fanout: no block in $layout"
  exit 1
}

proc is_repeater {inst} { regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName] }

# real sinks behind buffers and inverters, with an output port as one sink
proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [sink_count [$output getNet]]
      }
    }
  }
  return $count
}

set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
      break
    }
  }
}
foreach pattern $patterns {
  set found [lmap inst $registers { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
  if {![llength $found]} {
    puts "FAIL fanout: no register matches $pattern"
    exit 1
  }
}

set worst 0
set worst_name ""
set over 0
set counts {}
foreach inst $registers {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [sink_count [$iterm getNet]]
    }
  }
  dict incr counts $loads
  if {$loads > $max_loads} {
    puts "FAIL fanout: [$inst getName] drives $loads loads"
    incr over
  }
  if {$loads > $worst} {
    set worst $loads
    set worst_name [$inst getName]
  }
}

set histogram [lmap loads [lsort -integer [dict keys $counts]] { string cat $loads:[dict get $counts $loads] }]
puts "broadcast registers [llength $registers] in $layout, loads:registers $histogram, most on $worst_name"
puts "broadcast_max_loads $worst"
if {$over} {
  puts "FAIL fanout: $over registers drive more than $max_loads loads"
  exit 1
}
exit 0
