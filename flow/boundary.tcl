# registers a wire, buffer or inverter away from a partition's pins
proc boundary_register {iterm direction} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
    set inst [$other getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      if {$direction eq "back" || [[$other getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      }
      continue
    }
    set inputs {}
    set outputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { lappend inputs $term }
      if {[$term isOutputSignal]} { lappend outputs $term }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
    set next [expr {$direction eq "back" ? [lindex $inputs 0] : [lindex $outputs 0]}]
    lappend found {*}[boundary_register $next $direction]
  }
  return $found
}

proc boundary_registers {block partitions} {
  set launching {}
  set capturing {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} continue
      if {[$iterm isInputSignal]} {
        lappend launching {*}[boundary_register $iterm back]
      } elseif {[$iterm isOutputSignal]} {
        lappend capturing {*}[boundary_register $iterm forward]
      }
    }
  }
  list [lsort -unique $launching] [lsort -unique $capturing]
}

# registers a wire, buffer or inverter away from the level's data inputs
proc input_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend found [$inst getName] }
        continue
      }
      set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      if {[llength $outputs] == 1} {
        lappend found {*}[boundary_register [lindex $outputs 0] forward]
      }
    }
  }
  lsort -unique $found
}

# clock gates whose enable an input port reaches through at most a few cells
proc input_gated_clock_gates {block depth} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set nets [list [[$inst findITerm ENA] getNet]]
    for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
          lappend found [$inst getName]
          set next {}
          break
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set driver [$iterm getInst]
          if {[[$driver getMaster] isSequential]} continue
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
          }
        }
      }
      set nets $next
    }
  }
  lsort -unique $found
}
