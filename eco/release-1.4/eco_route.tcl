# the functional patch on the routed database: the new netlist's changed cones come in, the logic
# they replace goes, the new cells are placed among the held ones and their nets routed
source $::env(ECO_SCRIPTS)/session.tcl

# start cells and places, to hold them and to count what moves
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# held while the new cells are placed; fillers and decaps give way, and go back once routed
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match "FILLER*" $master] && ![string match "DECAP*" $master]} {
    $inst setPlacementStatus LOCKED
  }
}

source $::env(ECO_NETLIST_TCL)

# new registers on the free-running clock hang on the nearest leaf of the tree, whose latency the
# registers around them share; those behind a clock gate stay on its output.  A leaf counts only if
# buffers alone lead back to the clock port, since gated branches are named like free ones
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "none" }
    set inst [$driver getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]] && ![string match "CKBUF*" [[$inst getMaster] getName]]} {
      return "cell [$inst getName]"
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return "none"
}

set leaves {}
foreach net [$block getNets] {
  if {![string match "clknet_leaf_*" [$net getName]] || [clock_root $net] ne "port clk"} continue
  lappend leaves [list $net {*}[[[$net getFirstOutput] getInst] getLocation]]
}
utl::info ECO 3 "[llength $leaves] leaves of the free-running tree"
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  if {[clock_root [$clock getNet]] ne "port clk"} continue
  lassign [$inst getLocation] x y
  set best ""
  set nearest 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  $clock disconnect
  $clock connect $best
}

source $::env(ECO_ROUTE_TCL)

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
  }
}
global_connect

# what the patch did, against the start
set added 0
set removed 0
set moved 0
set new_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    if {[[$inst getMaster] isSequential]} { lappend new_flops $name }
  } elseif {[lindex [dict get $start $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
dict for {name record} $start {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
utl::info ECO 1 "patch: $added cells added, $removed removed, $moved start cells moved, [llength $new_flops] new registers"

# the unit of a new cell: that of the first registers that it feeds, or its own for a register
proc register_unit {name} {
  set path [split [lindex [split $name "\$"] 0] .]
  if {[llength $path] < 2} { return "top" }
  return [join [lrange $path 0 end-1] .]
}

proc unit_of {inst} {
  if {[[$inst getMaster] isSequential]} {
    return [register_unit [string map [list "\\" ""] [$inst getName]]]
  }
  set seen [dict create]
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    set units {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {[dict exists $seen [$other getName]] || ![$load isInputSignal]} continue
          dict set seen [$other getName] 1
          if {[[$other getMaster] isSequential] || [[$other getMaster] isBlock]} {
            set name [string map [list "\\" ""] [$other getName]]
            lappend units [register_unit $name]
          } else {
            lappend next $other
          }
        }
        foreach bterm [[$iterm getNet] getBTerms] { lappend units "ports" }
      }
    }
    if {[llength $units]} { return [lindex [lsort -unique $units] 0] }
    set front $next
  }
  return "none"
}

set out [open $::env(ECO_DIR)/patch_cells.txt w]
foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  if {![dict exists $start $inst]} {
    set cell [$block findInst $inst]
    set master [[$cell getMaster] getName]
    if {[string match "FILLER*" $master] || [string match "DECAP*" $master]} continue
    puts $out "added\t$inst\t$master\t[unit_of $cell]"
  }
}
dict for {name record} $start {
  set master [lindex $record 0]
  if {[string match "FILLER*" $master] || [string match "DECAP*" $master]} continue
  if {[$block findInst $name] eq "NULL"} { puts $out "removed\t$name\t$master" }
}
close $out

# new registers on leaves of the tree, each with the clock gate or port behind its leaf
foreach name $new_flops {
  set clock [[[$block findInst $name] findITerm CLK] getNet]
  utl::info ECO 2 "$name clocked by [$clock getName], from [clock_root $clock]"
}

eco_extract eco_route
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(ECO_OUT)
