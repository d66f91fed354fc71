# the ends of a cone of logic: registers, clock gates and SRAMs stop it
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::cone_stop_masters {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
