source [file dirname [info script]]/common.tcl
stage_settings spare
load_stage clone

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# plan: prefix, mix of one island, island centres
set prefix ""
set mix {full {} mini {}}
set lite {}
set islands {}
set file [open $spare_plan]
foreach line [split [read $file] \n] {
  switch -- [lindex $line 0] {
    prefix { set prefix [lindex $line 1] }
    cell { dict lappend mix full [lindex $line 1] [lindex $line 2] }
    mini { dict lappend mix mini [lindex $line 1] [lindex $line 2] }
    lite { set lite [lrange $line 1 end] }
    island { lappend islands [lrange $line 1 5] }
  }
}
close $file
if {$prefix eq "" || ![llength [dict get $mix full]] || ![llength $islands]} { error "spare plan $spare_plan: no prefix, mix or islands" }

set clock [$block findNet clk]
set lite_clock [$block findNet lite_clk]
set scan_enable [$block findNet scan_en]
if {$clock eq "NULL" || $lite_clock eq "NULL" || $scan_enable eq "NULL"} { error "no net clk, lite_clk or scan_en" }

# each island in rows of island_width sites around its centre; detailed
# placement legalizes them among the base cells
set created 0
foreach island $islands {
  lassign $island index region x y kind
  set cells [dict get $mix $kind]
  if {[llength $lite] && $kind eq "full" && $region in [lrange $lite 2 end]} {
    lappend cells lite_[lindex $lite 0] [lindex $lite 1]
  }
  set column 0
  set row 0
  set x0 [expr {round($x * $dbu) - $island_width * $site_width / 2}]
  set y0 [expr {round($y * $dbu) - 2 * $row_height}]
  set ties {}
  set tie_loads 0
  set members {}
  foreach {entry count} $cells {
    set master_name [regsub {^lite_} $entry {}]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    for {set n 0} {$n < $count} {incr n} {
      set name "${prefix}${index}_[regsub {_ASAP7_75t_[A-Z]+$} $entry {}]_$n"
      set inst [odb::dbInst_create $block $master $name]
      set width [expr {[$master getWidth] / $site_width}]
      if {$column + $width > $island_width} {
        set column 0
        incr row
      }
      $inst setLocation [expr {$x0 + $column * $site_width}] [expr {$y0 + $row * $row_height}]
      $inst setPlacementStatus PLACED
      incr column $width
      incr created
      lappend members $inst
    }
  }

  # power, ties, clock and scan enable
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      switch [$mterm getSigType] {
        POWER { $iterm connect [$block findNet VDD] }
        GROUND { $iterm connect [$block findNet VSS] }
      }
    }
    set master_name [[$inst getMaster] getName]
    if {[string match TIELO* $master_name]} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      [$inst findITerm L] connect $net
      lappend ties $net
    }
  }
  set tie 0
  foreach inst $members {
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect [expr {[string match ${prefix}*_lite_* [$inst getName]] ? $lite_clock : $clock}] }
        SE { $iterm connect $scan_enable }
        SI {
          # its own output until the chains are stitched, as scan_swap does
          set output [odb::dbNet_create $block "[$inst getName]_qn"]
          [$inst findITerm QN] connect $output
          $iterm connect $output
        }
        default {
          if {$tie_loads == $max_tie_loads} {
            incr tie
            set tie_loads 0
          }
          if {$tie >= [llength $ties]} { error "island $index: more than [expr {[llength $ties] * $max_tie_loads}] inputs to tie" }
          $iterm connect [lindex $ties $tie]
          incr tie_loads
        }
      }
    }
  }
}
puts "spare: $created cells in [llength $islands] islands"

# repair would otherwise give every tied input a tie cell of its own and
# take the island's ties away; the flops stay free for the tree and the
# chains
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]] || [[$inst getMaster] isSequential]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}

estimate_parasitics -placement
report_worst_slack -max
check_design

save_stage spare
