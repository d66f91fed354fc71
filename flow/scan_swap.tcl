source [file dirname [info script]]/common.tcl
load_stage power_grid

# every flop becomes its scan twin, DFFHQNxN to SDFHxN with the same QN; the
# pin sets differ, so each flop is made anew under its own name and region.
# The scan input takes the flop's own output until the chains are stitched,
# so that no input floats and no data path gains a load.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} continue
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "no scan twin for $master_name" }
  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set q_net [dict get $nets QN]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $q_net
  }
  [$scan_flop findITerm SI] connect $q_net
  if {$region ne "NULL"} { $region addInst $scan_flop }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"

# no flop without a scan twin may remain
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
    error "flop without scan: [$inst getName] ($master_name)"
  }
}

save_stage scan_swap
