set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram7_256x34 fakeram7_256x32 fakeram7_64x256 fakeram_256x128}
set flow_dir [file dirname [info script]]

# settings of a stage, then those of each settings folder named by FLOW_GRADE,
# in order, where they differ (flow/settings/GRADE/STAGE.tcl): a speed grade,
# or an outline and a revision of it ("compact lp"); without FLOW_GRADE the
# 1.0667 GHz grade of releases 1.0 and 1.1
proc stage_settings {name} {
  uplevel #0 [list source $::flow_dir/settings/$name.tcl]
  if {![info exists ::env(FLOW_GRADE)]} return
  foreach grade $::env(FLOW_GRADE) {
    set grade_dir $::flow_dir/settings/$grade
    if {![file isdirectory $grade_dir]} { error "no settings for the grade $grade" }
    if {[file exists $grade_dir/$name.tcl]} {
      uplevel #0 [list source $grade_dir/$name.tcl]
    }
  }
}
file mkdir $pnr_dir

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# slow corner
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# a constraint that matches nothing stops the flow
proc read_constraints {} {
  utl::redirectStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
    error "constraints: $line"
  }
}

proc load_stage {name} {
  read_db $::pnr_dir/$name.odb
  read_constraints
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

# every endpoint timed, every cell on both supplies
proc check_design {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
  set messages [utl::redirectStringEnd]
  if {[string trim $messages] ne ""} {
    puts $messages
    error "constraints leave endpoints or ports untimed"
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "no supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins are not connected" }
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
  write_verilog $::pnr_dir/$name.v
}

# cells that repair may not choose, as in synthesis; scan flops and clock
# gates come from the netlist and the scan swap only
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  DFFHQN*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_R
}


# pin order: north and south from west to east, the crossing edges from
# south to north
proc write_pin_order {path tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tolerance [expr {round($tolerance * $dbu)}]
  set edges {north {} south {} west {} east {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y >= [$die yMax] - $tolerance} {
          set edge north
          set along $x
        } elseif {$y <= [$die yMin] + $tolerance} {
          set edge south
          set along $x
        } elseif {$x <= [$die xMin] + $tolerance} {
          set edge west
          set along $y
        } elseif {$x >= [$die xMax] - $tolerance} {
          set edge east
          set along $y
        } else {
          error "pin [$bterm getName] lies on no edge"
        }
        dict lappend edges $edge [list $along [$bterm getName] [[$box getTechLayer] getName]]
      }
    }
  }
  set pin_file [open $path w]
  dict for {edge pins} $edges {
    set order 0
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin along name layer
      puts $pin_file [format "%s %d %s %s %.3f" $edge $order $name $layer [expr {double($along) / $dbu}]]
      incr order
    }
  }
  close $pin_file
}

# a buffer of its own at the pin for every input port that reaches more than
# repeaters, the clock ports left out
proc buffer_input_ports {master clock_ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)[0-9x]} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $master -net [string map {[ \\[ ] \\]} [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_port -net_name ${name}_port
    incr count
  }
  return $count
}
