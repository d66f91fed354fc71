source [file dirname [info script]]/common.tcl
stage_settings hash_eco
source [file dirname [info script]]/cone.tcl

# the patched netlist, alone
read_verilog $::env(ECO_NETLIST)
link_design vfe_top
set block [ord::get_db_block]

# fan-in of the end registers' D pins, back to register outputs
set cone [dict create]
set boundary [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {![string match $cone_end_pattern [$inst getName]]} continue
  lappend queue [$inst findITerm D]
}
set ends [llength $queue]
while {[llength $queue]} {
  set sink [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$sink getNet]
  set driver [driver_of $net]
  if {$driver eq ""} { error "hash cone: net [$net getName] has no driver" }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    dict set boundary [$net getName] [list [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  if {[dict exists $cone [$inst getName]]} continue
  dict set cone [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue $iterm }
  }
}

# one line a cell, then the register pins that feed the cone
set file [open $::env(ECO_CONE) w]
dict for {name flag} $cone {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }
  puts $file [list cell $name [[$inst getMaster] getName] $pins]
}
dict for {net source} $boundary {
  puts $file [list input $net {*}$source]
}
foreach inst [$block getInsts] {
  if {![string match $cone_end_pattern [$inst getName]]} continue
  puts $file [list end [$inst getName] [[[$inst findITerm D] getNet] getName]]
}
close $file
puts "hash cone: [dict size $cone] cells, [dict size $boundary] register outputs, $ends ends"
