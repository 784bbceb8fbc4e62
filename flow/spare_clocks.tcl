# spare clock pins, left off the tree while it is built, go on the nearest leaf that buffers alone
# lead back to the clock port; a leaf behind a clock gate is named like a free one
set block [ord::get_db_block]

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "cell [$inst getName]"
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "none"
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] || [clock_root $net] ne "port $::env(SPARE_CLOCK_PORT)"} continue
  set box [[[$net getFirstOutput] getInst] getBBox]
  lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $leaves]} {
  utl::error FLW 90 "no free-running leaf of the tree for the spare clock pins"
}

set hung 0
set farthest 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[$iterm getNet] ne "NULL"} {
      utl::error FLW 91 "spare clock pin [$inst getName]/[[$iterm getMTerm] getName] already on [[$iterm getNet] getName]"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
    $iterm connect $best
    set farthest [expr {max($farthest, $nearest)}]
    incr hung
  }
}
utl::info FLW 92 [format "spares: %d clock pins on the nearest of %d free-running leaves, at most %.1f um from its buffer" \
  $hung [llength $leaves] [expr {double($farthest) / [$block getDefUnits]}]]
