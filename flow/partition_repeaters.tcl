source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(PARTITION_REPEATER)]
set port_master [[ord::get_db] findMaster $::env(PARTITION_PORT_REPEATER)]
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]

# rows by their lower edge, for the two rows that take the repeaters
proc repeater_row {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  utl::error FLW 71 "no row at y [expr {$y / 1000.0}] for the partitions' repeaters"
}

set added 0
foreach partition [dict get $floorplan_repeaters partitions] {
  foreach iterm [[$block findInst $partition] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![tcl::mathop::+ {*}[lmap pattern [dict get $floorplan_repeaters pins] {string match $pattern $pin}]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set others [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : $other}}]
    if {[llength $others] + [llength [$net getBTerms]] != 1} continue

    # an input gets its repeater at the strip's top, an output beside its pin in the channel; a net
    # to a port runs on to the die's edge and gets a stronger one
    set input [$iterm isInputSignal]
    set cell [expr {[llength [$net getBTerms]] ? $port_master : $master}]
    set y [dict get $floorplan_repeaters [expr {$input ? "strip_y" : "channel_y"}]]
    set row [repeater_row $block [expr {round($y * $units)}]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$cell getWidth] / 2}]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($x - $origin) / $step) * $step}]

    set inst [odb::dbInst_create $block $cell partition_repeater_$added]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set long [odb::dbNet_create $block partition_wire_$added]
    $iterm disconnect
    $iterm connect $long
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {([$mterm getIoType] eq "INPUT") == $input} {
        $term connect $net
      } else {
        $term connect $long
      }
    }
    $long setDoNotTouch 1
    incr added

    # an output to a port gets a second repeater under its pin at the strip's top, so that the wire
    # over the lower partition is driven by a fixed repeater and left alone by the repairs
    if {$input || [llength [$net getBTerms]] == 0} continue
    set row [repeater_row $block [expr {round([dict get $floorplan_repeaters strip_y] * $units)}]]
    set origin [[$row getBBox] xMin]
    set second [odb::dbInst_create $block $cell partition_repeater_$added]
    $second setOrient [$row getOrient]
    $second setLocation $x [[$row getBBox] yMin]
    $second setPlacementStatus PLACED
    set over [odb::dbNet_create $block partition_wire_$added]
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        $term disconnect
        $term connect $over
      }
    }
    foreach term [$second getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      $term connect [expr {[$mterm getIoType] eq "INPUT" ? $over : $net}]
    }
    $over setDoNotTouch 1
    incr added
  }
}
global_connect

# the weight slice registers under their pins below the repeaters, neighbours in different rows, so that
# the weight bus reaches them over the strip's height and not in a few rows
source $::env(FLOW_DIR)/boundary.tcl
set rows [dict get $floorplan_slices rows]
set slices {}
foreach partition [dict get $floorplan_slices partitions] {
  set pins [lmap iterm [[$block findInst $partition] getITerms] {
    expr {[$iterm isInputSignal] ? [list [[$iterm getBBox] xMin] $iterm] : [continue]}
  }]
  set index 0
  foreach entry [lsort -integer -index 0 $pins] {
    set iterm [lindex $entry 1]
    set pin [[$iterm getMTerm] getName]
    if {![tcl::mathop::+ {*}[lmap pattern [dict get $floorplan_slices pins] {string match $pattern $pin}]]} continue
    set y [expr {round(([dict get $floorplan_slices y] - ($index % $rows) * [dict get $floorplan_slices pitch]) * $units)}]
    set row [repeater_row $block $y]
    incr index
    set found [boundary_register $iterm back]
    if {[llength $found] != 1} {
      utl::error FLW 72 "$partition/$pin: [llength $found] registers behind the pin, expected one"
    }
    set inst [$block findInst [lindex $found 0]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set origin [[$row getBBox] xMin]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin + (($x - $origin) / $step) * $step}] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    lappend slices $inst
  }
}

# legal places near the pins, then fixed for global placement
detailed_placement
foreach inst [$block getInsts] {
  if {[string match partition_repeater_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst $slices {
  $inst setPlacementStatus FIRM
}
utl::info FLW 70 "partition repeaters: $added, their wires to the pins left to the router alone"
utl::info FLW 73 "weight slice registers under their pins: [llength $slices]"
