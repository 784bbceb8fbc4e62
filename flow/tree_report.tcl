foreach lib $::env(TREE_LIBS) {
  read_liberty $lib
}
read_db $::env(TREE_ODB)

# the project's constraints, at a partition without the input drivers, which the top gives
set ::clock_tree_built 1
if {![info exists ::env(TREE_PARTITIONS)]} {
  set ::env(TIMING_VIEW) 1
}
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/parasitics.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set corner $::env(TREE_CORNER)
set report [open $::env(TREE_REPORT) w]
puts $report "clock tree of [$block getName] after clock tree synthesis, $corner corner, placement parasitics"

# the clock network by level from the clock port, through buffers, inverters and clock gates
set port_net [[$block findBTerm clk] getNet]
set cells {}
set level_cells [dict create]
set sink_levels {}
set frontier [list $port_net]
set level 0
while {[llength $frontier]} {
  incr level
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        lappend cells $inst
        dict lappend level_cells $level $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      } else {
        lappend sink_levels $level
      }
    }
  }
  set frontier $next
}

puts $report [format "%-6s %8s %6s %8s  %s" level buffers gates "fanout" "cells"]
set buffer_count 0
dict for {level insts} $level_cells {
  set sizes [dict create]
  set gates 0
  set fanout 0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
    } else {
      dict incr sizes [regsub {_ASAP7.*} $master {}]
      incr buffer_count
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        incr fanout [expr {[llength [[$out getNet] getITerms]] - 1}]
      }
    }
  }
  set listed [join [lmap {size count} $sizes {string cat $size ":" $count}] " "]
  puts $report [format "%-6d %8d %6d %8.1f  %s" $level [expr {[llength $insts] - $gates}] $gates \
    [expr {double($fanout) / [llength $insts]}] $listed]
}
set depths [lsort -integer -unique $sink_levels]
puts $report "buffers $buffer_count, clock pins at levels [lindex $depths 0] to [lindex $depths end]"

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

# power at typical: the clock port and the clock gates at the workload's activity, and each gated
# branch at its gate's output activity; the timer gives a clock network pin the clock's own activity
proc spread {iterm density duty} {
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    foreach term [list $load $output] {
      set_power_activity -pins [get_pins [$inst getName]/[[$term getMTerm] getName]] -density $density -duty $duty
    }
    spread $output $density $duty
  }
}

proc tree_power {report cells} {
  set table [open $::env(TREE_ACTIVITY)]
  set gates [dict create]
  while {[gets $table line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    set words [split $line \t]
    if {[lindex $words 0] eq "clk"} {
      set_power_activity -input_ports [get_ports clk] -density [expr {[lindex $words 1] / 1000.0}] -duty [lindex $words 2]
      continue
    }
    if {[llength $words] != 7} {
      utl::error FLW 81 "unparsed line in $::env(TREE_ACTIVITY): $line"
    }
    dict set gates [lindex $words 0] [lrange $words 1 end]
  }
  close $table

  set unknown {}
  foreach inst $cells {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set plain [string map {\\ {}} $name]

    # a spare gate's enable is tied low, so only its clock pin toggles
    if {[string match spare_* $plain]} {
      foreach pin {ENA SE GCLK} {
        set_power_activity -pins [get_pins $name/$pin] -density 0 -duty 0
      }
      continue
    }
    if {![dict exists $gates $plain]} {
      lappend unknown $name
      continue
    }
    lassign [dict get $gates $plain] ena_density ena_duty se_density se_duty gclk_density gclk_duty
    foreach {pin density duty} [list ENA $ena_density $ena_duty SE $se_density $se_duty GCLK $gclk_density $gclk_duty] {
      set_power_activity -pins [get_pins $name/$pin] -density [expr {$density / 1000.0}] -duty $duty
    }
    spread [$inst findITerm GCLK] [expr {$gclk_density / 1000.0}] $gclk_duty
  }
  if {[llength $unknown]} {
    utl::error FLW 82 "[llength $unknown] clock gates without activity, such as [lindex $unknown 0]"
  }

  set internal 0.0
  set switching 0.0
  set leakage 0.0
  foreach inst $cells {
    lassign [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] cell_internal cell_switching cell_leakage
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage [expr {$leakage + $cell_leakage}]
  }
  set total [expr {($internal + $switching + $leakage) * 1e3}]
  puts $report [format "clock power %.3f mW: internal %.3f, switching %.3f, leakage %.3f" $total \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
  set verdict [expr {$total <= $::env(TREE_POWER_LIMIT) ? "within" : "over"}]
  puts $report [format "limit %.2f mW: %s" $::env(TREE_POWER_LIMIT) $verdict]
  return [expr {$verdict eq "over"}]
}

# the worst slew at the registers' clock pins, which sign-off limits at typical
proc clock_slew {report} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  set verdict [expr {$worst <= $::env(TREE_SLEW_LIMIT) ? "within" : "over"}]
  puts $report [format "worst clock pin slew %.1f ps at %s, limit %.0f ps: %s" $worst $worst_pin \
    $::env(TREE_SLEW_LIMIT) $verdict]
  return [expr {$verdict eq "over"}]
}

if {$corner eq "typical"} {
  set failed [expr {[tree_power $report $cells] | [clock_slew $report]}]
  close $report
  if {$failed} {
    utl::error FLW 83 "clock power or slew over the limit, see $::env(TREE_REPORT)"
  }
} else {
  # latency, late, from the clock port with its driver at a top, and from the first cell on the port's
  # net in a partition, whose clock pin the top drives
  if {[info exists ::env(TREE_PARTITIONS)]} {
    set root 0.0
  } else {
    set first [lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set root [get_property [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]] arrival_max_rise]
  }
  set latency [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    if {[info exists ::env(TREE_PARTITIONS)] && $master in $::env(TREE_PARTITIONS)} {
      continue
    } elseif {[string match fake* $master]} {
      dict lappend latency sram [expr {$arrival - $root}]
    } else {
      dict lappend latency flop [expr {$arrival - $root}]
    }
  }
  if {[info exists ::env(TREE_PARTITIONS)]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $::env(TREE_PARTITIONS)} continue
      dict lappend latency partition [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $root}]
    }
  }
  puts $report [format "%-10s %6s %8s %8s %8s" "clock pins" count min max mean]
  dict for {kind values} $latency {
    puts $report [format "%-10s %6d %8.1f %8.1f %8.1f" $kind {*}[summary $values]]
  }

  # the SRAM clock pins' lead on the flops
  set failed 0
  if {[dict exists $latency sram] && [info exists ::env(TREE_SRAM_LEAD)]} {
    set lead [expr {[lindex [summary [dict get $latency flop]] 3] - [lindex [summary [dict get $latency sram]] 3]}]
    set verdict [expr {$lead >= $::env(TREE_SRAM_LEAD) ? "within" : "short"}]
    puts $report [format "SRAM clock pins %.1f ps ahead of the flops, at least %.0f ps: %s" $lead \
      $::env(TREE_SRAM_LEAD) $verdict]
    if {$verdict eq "short"} {
      set failed 1
    }
  }

  # the plan's latency, within the tolerance; at a top the flops are planned at the partitions' clock
  # pins plus the partitions' planned latency, since the tree builder sets the pins' arrival
  if {[info exists ::env(TREE_PARTITION_LATENCY)]} {
    set planned [expr {[lindex [summary [dict get $latency partition]] 3] + $::env(TREE_PARTITION_LATENCY)}]
  } else {
    set planned $::env(TREE_PLANNED_LATENCY)
  }
  set mean [lindex [summary [dict get $latency flop]] 3]
  set off [expr {$mean - $planned}]
  set verdict [expr {abs($off) <= $::env(TREE_LATENCY_TOLERANCE) ? "within" : "outside"}]
  puts $report [format "flop latency %.1f ps against the planned %.1f ps: %+.1f ps, %s %.0f ps" $mean $planned \
    $off $verdict $::env(TREE_LATENCY_TOLERANCE)]
  if {$verdict eq "outside"} {
    set failed 1
  }
  if {[info exists ::env(TREE_PIN_LATENCY_LIMIT)]} {
    set pins [lindex [summary [dict get $latency partition]] 2]
    set verdict [expr {$pins <= $::env(TREE_PIN_LATENCY_LIMIT) ? "within" : "over"}]
    puts $report [format "partition clock pins at most %.1f ps, limit %.0f ps: %s" $pins $::env(TREE_PIN_LATENCY_LIMIT) \
      $verdict]
    if {$verdict eq "over"} {
      set failed 1
    }
  }
  close $report
  if {$failed} {
    utl::error FLW 80 "clock tree latency outside the plan, see $::env(TREE_REPORT)"
  }
}
