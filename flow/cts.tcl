source [file dirname [info script]]/common.tcl
stage_settings floorplan
stage_settings cts
stage_settings scan_stitch
load_stage repair_place
source [file dirname [info script]]/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_of {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  get_pins [string map {[ \\[ ] \\]} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_repeater {inst} { regexp {^(BUF|INV|HB)[0-9x]} [[$inst getMaster] getName] }

# the tree builder would balance the SRAMs on a macro tree of their own, so
# their clock pins leave clk now and join the register tree once it stands;
# an SRAM behind a clock gate of its own (release 1.5) has the gate's clock
# taken off instead
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getName] ne "clk"} {
    set gate [[driver_of $net] getInst]
    set gate_clock [$gate findITerm CLK]
    if {![string match ICG* [[$gate getMaster] getName]] || [[$gate_clock getNet] getName] ne "clk"} {
      error "[$inst getName]: clock pin is neither on clk nor behind a gate on clk"
    }
    $gate_clock disconnect
    dict set sram_gates $inst $gate
  } elseif {$net eq "NULL"} {
    error "[$inst getName]: clock pin is not on clk"
  } else {
    $pin disconnect
  }
  lappend srams $inst
}

# outputs of the ungated tree that carry the rising edge
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# input registers of the data ports are built ahead of the rest: their hold
# is checked against a reference register's early arrival with no common
# clock path, which took two to three delay cells a bit at the mean arrival
proc port_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [pin_of [$inst findITerm CLK]]
    } elseif {[is_repeater $inst]} {
      lappend found {*}[port_registers [[output_of $inst] getNet]]
    }
  }
  return $found
}
set lead_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [regexp $port_lead_skip [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  lappend lead_pins {*}[port_registers [$bterm getNet]]
}
set lead_pins [lsort -unique $lead_pins]
set_clock_latency -$port_lead $lead_pins
puts "port registers: [llength $lead_pins] built $port_lead ps ahead"

# trees
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $trunk_layers
estimate_parasitics -placement
set cluster_options {}
if {$sink_cluster_size ne ""} { set cluster_options [list -sink_clustering_size $sink_cluster_size] }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $max_skew -apply_ndr none \
  -latency_as_skew {*}$cluster_options
unset_clock_latency $lead_pins

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_figures tree

# SRAM clock pins
proc fanin_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set found {}
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} { return [list $inst] }
  if {$depth == 0} { return {} }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} { lappend found {*}[fanin_registers $input [expr {$depth - 1}]] }
  }
  lsort -unique $found
}

proc tree_taps {net scene} {
  set taps {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst]} continue
    set output [output_of $inst]
    if {$output eq "NULL"} continue
    set times [clock_arrival [pin_of $output] $scene]
    if {[llength $times]} { dict set taps $output [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}] }
    set taps [dict merge $taps [tree_taps [$output getNet] $scene]]
  }
  return $taps
}
set taps [tree_taps [$block findNet clk] $sram_lead_scene]
puts "sram clock: [dict size $taps] tree taps"

proc center_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# the tap nearest in time to the wanted arrival, near taps first
proc best_tap {taps wanted location tried} {
  set best ""
  set best_cost ""
  dict for {tap arrival} $taps {
    if {$tap in $tried} continue
    lassign [center_of $tap] x y
    set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    set cost [expr {abs($arrival - $wanted) + 0.1 * $distance}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

proc sram_lead {clock_pin register_arrival} {
  estimate_parasitics -placement
  lassign [clock_arrival [pin_of $clock_pin] $::sram_lead_scene] early late
  expr {$register_arrival - ($early + $late) / 2.0}
}

# gated branches that the builder put late against the registers that load
# them: each gate's clock moves to the tap that brings its registers' mean
# arrival to the loaders' mean less the lead
proc branch_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend found {*}[branch_registers [[output_of $inst] getNet]]
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc fanout_registers {inst depth} {
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match SDFH* [[$load getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend found $load }
      } elseif {$depth > 0 && ![[$load getMaster] isBlock]} {
        lappend found {*}[fanout_registers $load [expr {$depth - 1}]]
      }
    }
  }
  lsort -unique $found
}

# the lead is the mean of the registers that load the branch (loaders) or
# that it loads (loads) less the branch's own mean
proc branch_lead {} {
  estimate_parasitics -placement
  expr {$::loader_arrival - [mean_arrival $::register_pins $::gate_retap_scene]}
}

set halo [expr {$macro_halo + $sram_buffer_offset}]
foreach sram $srams {
  set name [$sram getName]
  set registers {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend registers {*}[fanin_registers $iterm $fanin_depth]
    }
  }
  set register_pins [lmap inst [lsort -unique $registers] { pin_of [$inst findITerm CLK] }]
  if {![llength $register_pins]} { error "$name: no register drives its inputs" }
  set register_arrival [mean_arrival $register_pins $sram_lead_scene]

  # the buffer stands just outside the pin edge of the macro
  set clock_pin [$sram findITerm clk]
  lassign [center_of $clock_pin] pin_x pin_y
  set box [$sram getBBox]
  if {$pin_x - [$box xMin] / $dbu < [$box xMax] / $dbu - $pin_x} {
    set location [list [expr {[$box xMin] / $dbu - $halo}] $pin_y]
  } else {
    set location [list [expr {[$box xMax] / $dbu + $halo}] $pin_y]
  }

  set wanted [expr {$register_arrival - $sram_lead}]
  set tap [best_tap $taps $wanted $location {}]
  if {[dict exists $sram_gates $sram]} {
    # the gate stands two rows beside the pin's buffer, which it drives alone,
    # since an ICGx1 on the macro's pin would miss its slew limit
    set gate [dict get $sram_gates $sram]
    set buffer_input [$gate findITerm CLK]
    $buffer_input connect [$tap getNet]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [pin_of $clock_pin] -location $location \
      -buffer_name ${name}_clock -net_name ${name}_clock
    $gate setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round(([lindex $location 1] + $sram_gate_offset) * $dbu)}]
    $gate setPlacementStatus PLACED
  } else {
    $clock_pin connect [$tap getNet]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [pin_of $clock_pin] -location $location \
      -buffer_name ${name}_clock -net_name ${name}_clock
    set buffer [[driver_of [$clock_pin getNet]] getInst]
    set buffer_input [$buffer findITerm A]
  }

  # move the buffer's input along the tree until the lead fits, keeping the best
  set tried [list $tap]
  set lead [sram_lead $clock_pin $register_arrival]
  set best [list [expr {abs($lead - $sram_lead)}] $tap]
  while {abs($lead - $sram_lead) > $sram_lead_tolerance && [llength $tried] < 5} {
    set wanted [expr {[dict get $taps $tap] + $lead - $sram_lead}]
    set tap [best_tap $taps $wanted $location $tried]
    if {$tap eq ""} break
    lappend tried $tap
    $buffer_input disconnect
    $buffer_input connect [$tap getNet]
    set lead [sram_lead $clock_pin $register_arrival]
    if {abs($lead - $sram_lead) < [lindex $best 0]} { set best [list [expr {abs($lead - $sram_lead)}] $tap] }
  }
  if {$tap ne [lindex $best 1]} {
    set tap [lindex $best 1]
    $buffer_input disconnect
    $buffer_input connect [$tap getNet]
    set lead [sram_lead $clock_pin $register_arrival]
  }
  lassign [clock_arrival [pin_of $clock_pin] ss] early late
  set slow_lead [expr {[mean_arrival $register_pins ss] - ($early + $late) / 2.0}]
  puts [format "sram clock: %s on %s, %d registers, lead %.1f ps at %s, %.1f ps at ss" \
    $name [[$tap getNet] getName] [llength $register_pins] $lead $sram_lead_scene $slow_lead]
  if {$lead < $sram_lead_min} { puts [format "sram clock: %s lead %.1f ps under %.1f ps" $name $lead $sram_lead_min] }
}

# lite_clk root delay, one buffer at a time until the gap is under half a buffer
set core_pins [register_clock_pins clk]
set lite_pins [register_clock_pins lite_clk]
set lite_port [$block findBTerm lite_clk]
set port_box [$lite_port getBBox]
set core_box [$block getCoreArea]
set delay_location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$core_box yMax]) / $dbu - 2.0}]]
proc lite_gap {} {
  expr {[mean_arrival $::core_pins ss] - [mean_arrival $::lite_pins ss]}
}
set gap [lite_gap]
set step 0.0
set count 0
puts [format "lite_clk: %.1f ps ahead of clk" $gap]
while {$gap > $step / 2 && $count < 12} {
  insert_buffer -buffer_cell $root_delay_buffer -net lite_clk -location $delay_location \
    -buffer_name lite_clk_delay -net_name lite_clk_delay
  estimate_parasitics -placement
  set next [lite_gap]
  set step [expr {$gap - $next}]
  set gap $next
  incr count
}
puts [format "lite_clk: %d delay buffers, %.1f ps left" $count $gap]

# trunk rule on every clock net that reaches no register, gate or macro
proc clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![is_repeater $inst] && ![string match ICG* $master]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets {*}[clock_nets [$output getNet]] }
    }
  }
  return $nets
}
set trunk_range [string map {- :} $trunk_layers]
create_ndr -name $trunk_rule -width "$trunk_range *$trunk_width_scale" -spacing "$trunk_range *$trunk_spacing_scale"
set trunks 0
foreach root {clk lite_clk} {
  foreach net [clock_nets [$block findNet $root]] {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} { set leaf 1 }
    }
    if {$leaf} continue
    assign_ndr -ndr $trunk_rule -net [$net getName]
    incr trunks
  }
}
puts "clock trunk: $trunks nets under $trunk_rule"

# chains again in the order of the clock leaves, so that each shift hop
# runs from a flop clocked later to one clocked no later; neighbours by
# location sat on different leaves and took most of the hold cells
source [file dirname [info script]]/scan.tcl
estimate_parasitics -placement
set flops [scan_flops $block]
set report [open $pnr_dir/scan_chains.rpt w]
foreach {port count first_port} $scan_chains {
  set pieces {}
  foreach inst [dict get $flops $port] {
    set clock_pin [$inst findITerm CLK]
    lassign [clock_arrival [pin_of $clock_pin] $scan_order_scene] early late
    dict lappend pieces [[$clock_pin getNet] getName] [list {*}[location $inst] [expr {($early + $late) / 2.0}] $inst]
  }
  set chains [leaf_chains [dict values $pieces] $count]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lindex $chains $chain]
    set index [expr {$first_port + $chain}]
    stitch_chain $block $index $members
    set line "chain $index $port [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts $report $line
    puts "scan order: $line"
  }
}
close $report

# every input port that reaches more than repeaters gets a buffer of its own
# at the pin; this comes after the chains are stitched again, so that the
# scan inputs keep theirs
puts "ports: [buffer_input_ports $port_buffer {clk lite_clk}] input buffers"

# a scan output that shares its flop's output with logic gets a buffer that
# drives the port alone
set output_buffers 0
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $loads]} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port]

  # the port keeps a net of its own name, as parasitics are looked up by it
  if {[$net getName] eq [$bterm getName]} { $net rename ${name}_core }
  set port_net [odb::dbNet_create $block [$bterm getName]]
  [$buffer findITerm A] connect $net
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  incr output_buffers
}
global_connect
puts "ports: $output_buffers output buffers"

# port budgets against the finished trees
read_constraints
estimate_parasitics -placement
report_clock_figures built
report_stage_timing built

# repair at both corners
repair_scan_enable $slew_margin
repair_timing -setup -setup_margin $setup_margin
if {$cts_hold_repair} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
}
detailed_placement -max_displacement $max_displacement
check_placement

# gated branches against their loaders or loads, last, so that the lead is
# read on the tree as the stage leaves it: taken right after the tree, the
# banks of release 1.4's placement read level and left the stage 17 ps late
if {[llength $gate_retap]} {
  set taps [tree_taps [$block findNet clk] $gate_retap_scene]
  foreach {gate_name gate_mode gate_lead} $gate_retap {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} { error "gate $gate_name not found" }
    set registers [branch_registers [[output_of $gate] getNet]]
    set loaders {}
    foreach inst $registers {
      switch $gate_mode {
        loaders { lappend loaders {*}[fanin_registers [$inst findITerm D] $gate_fanin_depth] }
        loads { lappend loaders {*}[fanout_registers $inst $gate_fanin_depth] }
        default { error "gate $gate_name: mode $gate_mode is neither loaders nor loads" }
      }
    }
    set loaders [lsort -unique $loaders]
    set own [lsort -unique $registers]
    set loaders [lmap inst $loaders { expr {[lsearch -sorted $own $inst] < 0 ? $inst : [continue]} }]
    if {![llength $registers] || ![llength $loaders]} { error "$gate_name: no registers or no loaders" }
    set register_pins [lmap inst $registers { pin_of [$inst findITerm CLK] }]
    set loader_arrival [mean_arrival [lmap inst $loaders { pin_of [$inst findITerm CLK] }] $gate_retap_scene]
    set gate_clock [$gate findITerm CLK]
    set location [center_of $gate_clock]
    set lead [branch_lead]
    set start_lead $lead
    set best [list [expr {abs($lead - $gate_lead)}] [$gate_clock getNet]]
    set tried {}
    while {abs($lead - $gate_lead) > $sram_lead_tolerance / 2.0 && [llength $tried] < 5} {
      lassign [clock_arrival [pin_of $gate_clock] $gate_retap_scene] early late
      set gate_arrival [expr {($early + $late) / 2.0}]
      set next [best_tap $taps [expr {$gate_arrival + $lead - $gate_lead}] $location $tried]
      if {$next eq ""} break
      lappend tried $next
      $gate_clock disconnect
      $gate_clock connect [$next getNet]
      set lead [branch_lead]
      puts [format "gated branch: %s tried %s, lead %.1f ps" $gate_name [[$next getNet] getName] $lead]
      if {abs($lead - $gate_lead) < [lindex $best 0]} { set best [list [expr {abs($lead - $gate_lead)}] [$next getNet]] }
    }
    if {[$gate_clock getNet] ne [lindex $best 1]} {
      $gate_clock disconnect
      $gate_clock connect [lindex $best 1]
      set lead [branch_lead]
    }
    puts [format "gated branch: %s on %s, %d registers, %d %s, lead %.1f ps at %s (%.1f ps before)" \
      $gate_name [[$gate_clock getNet] getName] [llength $registers] [llength $loaders] $gate_mode $lead $gate_retap_scene $start_lead]
  }

  detailed_placement -max_displacement $max_displacement
  check_placement
}

estimate_parasitics -placement
report_clock_figures cts
report_stage_timing cts
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
check_design
report_design_area

save_stage cts
