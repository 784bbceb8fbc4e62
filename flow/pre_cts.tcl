# the tree replaces the latency that the constraints plan for it before it is built
unset_clock_latency [all_clocks]

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set halo [expr {round($floorplan_halo * [$block getDbUnitsPerMicron])}]

# SRAM clock pins and the clock gates that drive them
set sram_pins {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend sram_pins [list $pin [$driver getInst]]
      }
    }
  }
}

# each gate just outside the macro's halo, level with its pin
foreach pair $sram_pins {
  lassign $pair pin gate
  set box [$pin getBBox]
  set outline [[$pin getInst] getBBox]
  set x [$box xMin]
  set width [[$gate getMaster] getWidth]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set x [expr {[$outline xMin] - $halo - $width}]
  } else {
    set x [expr {[$outline xMax] + $halo}]
  }
  $gate setLocation $x [expr {[$box yMin] - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
}
detailed_placement
utl::info FLW 30 "clock gates placed at [llength $sram_pins] SRAM clock pins"

# SRAM clock pins lead the flops so that their inputs keep the 50 ps hold time
set lead $::env(CTS_SRAM_LEAD)
foreach pair $sram_pins {
  lassign $pair pin gate
  set_clock_latency -$lead [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}

# registers on the partitions' boundary: those that launch into a partition are clocked after its
# flops and those that capture from it before them, so that the one-wire paths keep their hold time
if {[info exists ::env(CTS_PARTITIONS)]} {
  source $::env(FLOW_DIR)/boundary.tcl
  lassign [boundary_registers $block $::env(CTS_PARTITIONS)] launching capturing
  foreach name $launching {
    set_clock_latency $::env(CTS_LAUNCH_SKEW) [get_pins $name/CLK]
  }
  foreach name $capturing {
    set_clock_latency -$::env(CTS_CAPTURE_SKEW) [get_pins $name/CLK]
  }
  utl::info FLW 31 "boundary registers: [llength $launching] launching, [llength $capturing] capturing"
}

# registers behind the level's data inputs, whose hold counts from the mean clock arrival with a
# minimum input delay of 0, are clocked before the others; those that launch into a partition keep
# their own offset
if {[info exists ::env(CTS_INPUT_SKEW)]} {
  source $::env(FLOW_DIR)/boundary.tcl
  set inputs [input_registers $block]
  if {[info exists launching]} {
    set inputs [lmap name $inputs {expr {$name in $launching || $name in $capturing ? [continue] : $name}}]
  }
  foreach name $inputs {
    set_clock_latency -$::env(CTS_INPUT_SKEW) [get_pins $name/CLK]
  }
  utl::info FLW 32 "input registers clocked $::env(CTS_INPUT_SKEW) ps early: [llength $inputs]"
}

# the tree builder's own options
source $::env(CTS_TOOL_TCL)
