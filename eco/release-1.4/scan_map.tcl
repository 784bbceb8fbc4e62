# registers and clock gates of a routed database: master and scan predecessor, traced back through
# the buffers and inverters that repair put on the scan wires
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set out [open $::env(SCAN_MAP) w]

proc source_of {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName] $inverted" }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq "NULL"} { return "none" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match "SDF*" [$master getName]]} { return "register [$inst getName] $inverted" }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "cell [$inst getName]" }
    if {[string match "INV*" [$master getName]]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match "BUF*" [$master getName]] && ![string match "HB*" [$master getName]]} {
      return "cell [$inst getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "none"
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "SDF*" $master] && ![string match "ICG*" $master]} { continue }
  set fields [list [$inst getName] $master]
  if {[string match "SDF*" $master]} {
    lappend fields [source_of [[$inst findITerm SI] getNet]]
  } else {
    lappend fields "-"
  }
  puts $out [join $fields "\t"]
}
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    puts $out [join [list [$bterm getName] port [source_of [$bterm getNet]]] "\t"]
  }
}
close $out
