# The top's clock trunk: an H of placed buffers from the tree's root at mid-south to the four
# partition clock pins, so that the lower and the upper partitions see one arrival.
#
#   root -> centre buffer, in the window of the channel between the columns, halfway between
#           the rows of the lower and the upper partitions' clock pins
#        -> a buffer on the columns' axis below each row of pins
#        -> a leaf buffer at each partition clock pin, through equal wires
#
# The tree builder has balanced the partition pins as sinks against the top's registers. The
# trunk takes the place of that branch. Where it arrives later than the tree builder's branch,
# the registers' tree gets the difference in a buffer after the root, so that the registers keep
# their place against the partitions' flip-flops; they are then clocked from a tap of the trunk's
# root net.

proc trunk_arrival {names} {
  set arrivals {}
  foreach name $names {
    lappend arrivals [get_property [get_pins $name] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  list $mean [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc trunk_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc trunk_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a hard blockage less one cell's box, as up to four blockages round it
proc trunk_cut_blockage {block blockage x1 y1 x2 y2} {
  set area [$blockage getBBox]
  lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] bx1 by1 bx2 by2
  odb::dbBlockage_destroy $blockage
  foreach piece [list [list $bx1 $by1 $bx2 $y1] [list $bx1 $y2 $bx2 $by2] [list $bx1 $y1 $x1 $y2] [list $x2 $y1 $bx2 $y2]] {
    lassign $piece px1 py1 px2 py2
    if {$px2 > $px1 && $py2 > $py1} {
      odb::dbBlockage_create $block $px1 $py1 $px2 $py2
    }
  }
}

# the kit's tap cell, as the tap step placed it
proc trunk_tap_master {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      return [$inst getMaster]
    }
  }
  utl::error FLW 69 "no tap cell in the block to copy"
}

# a buffer centred on a point, on the site and row there; outside the channels the legaliser
# keeps it to within a few sites. In the blocked channel between the columns, whose taps were
# removed, it is fixed with a tap cell of its own on its west side, as nothing else stands there.
# Its output net takes the rule of the tree's root net.
proc trunk_buffer {block name master x y input_net rule} {
  set inst [odb::dbInst_create $block $master $name]
  set units [$block getDbUnitsPerMicron]
  set px [expr {round(($x - [$master getWidth] / 2.0 / $units) * $units)}]
  set py [expr {round($y * $units)}]
  set status PLACED
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$py < [$box yMin] || $py >= [$box yMax] || $px < [$box xMin] || $px >= [$box xMax]} continue
    set step [[$row getSite] getWidth]
    set px [expr {[$box xMin] + (($px - [$box xMin]) / $step) * $step}]
    set py [$box yMin]
    $inst setOrient [$row getOrient]
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && $px >= [$area xMin] && $px < [$area xMax] && $py >= [$area yMin] && $py < [$area yMax]} {
        set status FIRM
        set tap_master [trunk_tap_master $block]
        set tap [odb::dbInst_create $block $tap_master ${name}_tap]
        set tap_x [expr {$px - [$tap_master getWidth]}]
        $tap setOrient [$row getOrient]
        $tap setLocation $tap_x $py
        $tap setPlacementStatus FIRM
        trunk_cut_blockage $block $blockage $tap_x $py [expr {$px + [$master getWidth]}] [expr {$py + [$master getHeight]}]
        break
      }
    }
    break
  }
  $inst setLocation $px $py
  $inst setPlacementStatus $status
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  if {$rule ne "NULL"} {
    $output_net setNonDefaultRule $rule
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input_net
    } else {
      $iterm connect $output_net
    }
  }
  list $inst $output_net
}

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set trunk_plan [dict create {*}$floorplan_trunk]

# the partitions' clock pins, by row and column
set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_PARTITIONS)} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      set box [$iterm getBBox]
      lappend clock_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {[$box yMin] / double($units)}] $iterm]
    }
  }
}
if {[llength $clock_pins] != 4} {
  utl::error FLW 60 "the trunk serves four partition clock pins, found [llength $clock_pins]"
}
set clock_pins [lsort -real -index 1 $clock_pins]
set rows [list [lsort -real -index 0 [lrange $clock_pins 0 1]] [lsort -real -index 0 [lrange $clock_pins 2 3]]]
foreach row $rows {
  foreach point $row planned [dict get $trunk_plan pins] {
    if {abs([lindex $point 0] - $planned) > 0.5} {
      utl::error FLW 61 "partition clock pin [trunk_iterm_name [lindex $point 2]] at x [lindex $point 0], planned at $planned"
    }
  }
}
set pin_names [lmap point $clock_pins {trunk_iterm_name [lindex $point 2]}]

estimate_parasitics -placement
lassign [trunk_arrival $pin_names] target tree_spread
utl::info FLW 62 [format "partition clock pins from the tree builder: mean %.1f ps, spread %.1f ps" $target $tree_spread]

# the root: the first buffer after the clock port, and its loads
set port_net [[$block findBTerm $::env(CTS_TRUNK_PORT)] getNet]
set root NULL
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
set root_net NULL
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
set rule [$root_net getNonDefaultRule]

# free the pins, and remove the tree's buffers that then drive nothing
set dead_nets [lmap point $clock_pins {[[lindex $point 2] getNet] getName}]
foreach point $clock_pins {
  [lindex $point 2] disconnect
}
set removed 0
while {[llength $dead_nets] > 0} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL"} continue
  set loads [lmap i [$net getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]
  if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} continue
  set driver [trunk_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend dead_nets [$input getName]
      }
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
utl::info FLW 63 "tree buffers that drove only the partition pins removed: $removed"

# the root's loads that remain, the registers' tree
set root_loads [lmap i [$root_net getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]
set before_loads [lmap i $root_loads {trunk_iterm_name $i}]
estimate_parasitics -placement
lassign [trunk_arrival $before_loads] root_loads_arrival

# the trunk
set x [dict get $trunk_plan x]
set buffer [$db findMaster $::env(CTS_TRUNK_BUF)]
set leaf [$db findMaster $::env(CTS_TRUNK_LEAF)]
lassign [trunk_buffer $block clktrunk_centre $buffer $x [dict get $trunk_plan centre] $root_net $rule] centre centre_net
set trunk [list $centre]
foreach row $rows side {lower upper} {
  lassign [trunk_buffer $block clktrunk_$side $buffer $x [dict get $trunk_plan $side] $centre_net $rule] row_inst row_net
  lappend trunk $row_inst
  foreach point $row column {west east} {
    lassign [trunk_buffer $block clktrunk_${side}_$column $leaf [lindex $point 0] [dict get $trunk_plan $side] \
      $row_net $rule] leaf_inst leaf_net
    [lindex $point 2] connect $leaf_net
    lappend trunk $leaf_inst
  }
}
detailed_placement
foreach inst $trunk {
  lassign [$inst getLocation] px py
  utl::info FLW 64 [format "trunk buffer %s at (%.3f, %.3f), %s" [$inst getName] [expr {$px / double($units)}] \
    [expr {$py / double($units)}] [$inst getPlacementStatus]]
}
estimate_parasitics -placement
lassign [trunk_arrival $pin_names] mean spread
utl::info FLW 65 [format "trunk: partition clock pins at %.1f ps, spread %.1f ps (tree builder %.1f ps)" $mean $spread $target]

# the registers' tree keeps its place against the partitions: the trunk's buffer and leaf sizes and a
# delay buffer, after the root or before the trunk, are chosen together so that the top's flops arrive
# on average as much after the partition pins as the partition's own latency; a delay buffer alone adds
# some 30 ps at the least. The port delays count from the mean arrival over every flop, which in the
# flat design the partitions' flops set, so the top's mean, offsets included, is the one brought level
set flop_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue

  # a spare register whose clock is tied has no arrival
  set driver [[$clock getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  lappend flop_pins [trunk_iterm_name $clock]
}
proc trunk_balance {flop_pins pin_names} {
  expr {[lindex [trunk_arrival $flop_pins] 0] - [lindex [trunk_arrival $pin_names] 0] - $::env(CTS_PARTITION_LATENCY)}
}
utl::info FLW 69 [format "flops %.1f ps off the partition pins plus the partition's %.1f ps, before the trunk is sized" \
  [trunk_balance $flop_pins $pin_names] $::env(CTS_PARTITION_LATENCY)]
set leaves [lmap inst $trunk {expr {[regexp {_(west|east)$} [$inst getName]] ? $inst : [continue]}}]
lassign [$root getLocation] rx ry
set delay_net [odb::dbNet_create $block clktrunk_registers_net]
$delay_net setSigType CLOCK
if {$rule ne "NULL"} {
  $delay_net setNonDefaultRule $rule
}
set delay [odb::dbInst_create $block [$db findMaster [lindex $::env(CTS_TRUNK_DELAY_SIZES) 0]] clktrunk_registers]
$delay setLocation $rx [expr {$ry + [[$root getMaster] getHeight]}]
$delay setPlacementStatus PLACED
foreach iterm [$delay getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  $iterm connect [expr {[$mterm getIoType] eq "INPUT" ? $root_net : $delay_net}]
}
detailed_placement

# where the tree builder's branch reached the partitions later than the trunk does, the trunk takes the
# delay buffer instead, between the root and its centre
set centre_input [$centre findITerm A]
set trunk_net [odb::dbNet_create $block clktrunk_delay_net]
$trunk_net setSigType CLOCK
if {$rule ne "NULL"} {
  $trunk_net setNonDefaultRule $rule
}
set trunk_delay_inst [odb::dbInst_create $block [$db findMaster [lindex $::env(CTS_TRUNK_DELAY_SIZES) 0]] clktrunk_delay]
lassign [$centre getLocation] cx cy
$trunk_delay_inst setLocation $cx [expr {$cy - [[$centre getMaster] getHeight]}]
$trunk_delay_inst setPlacementStatus PLACED
foreach iterm [$trunk_delay_inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  $iterm connect [expr {[$mterm getIoType] eq "INPUT" ? $root_net : $trunk_net}]
}
detailed_placement

# a delay buffer in or out, with its input off the root while it is out
proc trunk_delay {choice delay loads near far} {
  foreach iterm $loads {
    $iterm connect [expr {$choice eq "none" ? $near : $far}]
  }
  set input [$delay findITerm A]
  if {$choice eq "none"} {
    $input disconnect
  } else {
    $input connect $near
    $delay swapMaster [[ord::get_db] findMaster $choice]
  }
}

set stems [lmap inst $trunk {expr {[lsearch -exact $leaves $inst] < 0 ? $inst : [continue]}}]
set best {}
foreach {side stem_sizes} [list stems $::env(CTS_TRUNK_BUF_SIZES) registers $::env(CTS_TRUNK_BUF) \
  trunk $::env(CTS_TRUNK_BUF)] {
  foreach stem_size $stem_sizes leaf_size_list [lrepeat [llength $stem_sizes] $::env(CTS_TRUNK_LEAF_SIZES)] {
  foreach inst $stems {
    $inst swapMaster [$db findMaster $stem_size]
  }
  foreach leaf_size $leaf_size_list {
    foreach inst $leaves {
      $inst swapMaster [$db findMaster $leaf_size]
    }
    foreach choice [concat none $::env(CTS_TRUNK_DELAY_SIZES)] {
      if {$side eq "trunk" && $choice eq "none"} continue
      if {$side eq "stems" && $choice ne "none"} continue
      if {$side ne "trunk"} {
        trunk_delay none $trunk_delay_inst [list $centre_input] $root_net $trunk_net
        trunk_delay $choice $delay $root_loads $root_net $delay_net
      } else {
        trunk_delay none $delay $root_loads $root_net $delay_net
        trunk_delay $choice $trunk_delay_inst [list $centre_input] $root_net $trunk_net
      }
      estimate_parasitics -placement
      set added [expr {[lindex [trunk_arrival $before_loads] 0] - $root_loads_arrival}]
      set extra [expr {[lindex [trunk_arrival $pin_names] 0] - $target}]
      set balance [trunk_balance $flop_pins $pin_names]
      utl::info FLW 66 [format "trunk %s and %s, %s delayed by %s: registers' tree %.1f ps later, trunk %.1f ps later, flops %.1f ps off" \
        $stem_size $leaf_size $side $choice $added $extra $balance]
      set mismatch [expr {abs($balance)}]
      if {$best eq "" || $mismatch < [lindex $best 3] - 0.5 || ($mismatch < [lindex $best 3] + 0.5 && $extra < [lindex $best 5])} {
        set best [list $side $leaf_size $choice $mismatch $added $extra $stem_size]
      }
    }
  }
  }
}
lassign $best side leaf_size choice mismatch added extra stem_size
foreach inst $leaves {
  $inst swapMaster [$db findMaster $leaf_size]
}
foreach inst $stems {
  $inst swapMaster [$db findMaster $stem_size]
}
if {$side ne "trunk"} {
  trunk_delay none $trunk_delay_inst [list $centre_input] $root_net $trunk_net
  trunk_delay $choice $delay $root_loads $root_net $delay_net
  odb::dbInst_destroy $trunk_delay_inst
  odb::dbNet_destroy $trunk_net
  if {$choice eq "none"} {
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  } else {
    lappend trunk $delay
  }
} else {
  trunk_delay none $delay $root_loads $root_net $delay_net
  trunk_delay $choice $trunk_delay_inst [list $centre_input] $root_net $trunk_net
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_net
  lappend trunk $trunk_delay_inst
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 67 [format "%s delayed by %s, trunk %s and %s: registers' tree %.1f ps later, trunk %.1f ps later" \
  $side $choice $stem_size $leaf_size $added $extra]
set balance [trunk_balance $flop_pins $pin_names]
utl::info FLW 70 [format "flops %.1f ps off the partition pins plus the partition's latency" $balance]
if {abs($balance) > $::env(CTS_TRUNK_TOLERANCE)} {
  utl::warn FLW 68 [format "the top's flops stand %.1f ps off the partitions' flops" $balance]
}

# the trunk stays where it stands through the repairs
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}
global_connect
