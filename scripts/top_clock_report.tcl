# clock arrivals on the routed top at one corner: the partition clock pins, the trunk's buffers, the
# top's own flops and its SRAM clock pins, each against the clock port; the partitions are timed by
# their timing views, so their own flops are left to the flat clock check
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set timing_mode func
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]

# the clock's own line of the arrival report, since the arrival property of a gated flop's clock pin
# also counts data paths through its gate's enable
proc clock_arrival {pin} {
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r -?[\d.]+:(-?[\d.]+)} $text -> arrival]} {
    return ""
  }
  return $arrival
}

set groups {}
proc add {group pin} {
  global arrivals slews groups
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    utl::error FLW 80 "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals($group) [list $arrival [get_full_name $pin]]
  lappend slews($group) [get_property $pin slew_max]
  if {$group ni $groups} {
    lappend groups $group
  }
}

set block [ord::get_db_block]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "clk"} {
        add partition_pin [get_pins $name/clk]
      }
    }
  } elseif {[string match clktrunk_* $name] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    add trunk_buffer [get_pins $name/Y]
  }
}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] in [list {*}$::env(REPORT_PARTITIONS)]} continue
  add [expr {[get_property [$pin instance] is_memory] ? "sram_pin" : "top_flop"}] $pin
}

set report [open $::env(REPORT_FILE) w]
puts $report "corner $::env(REPORT_CORNER), insertion from the clk port in ps"
foreach group $groups {
  set values [lmap item $arrivals($group) {lindex $item 0}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-14s %6d pins  %7.1f to %7.1f, mean %7.1f, spread %5.1f, slew max %5.1f" $group \
    [llength $values] $low $high $mean [expr {$high - $low}] [tcl::mathfunc::max {*}$slews($group)]]
  if {$group in {partition_pin trunk_buffer}} {
    foreach item $arrivals($group) {
      puts $report [format "  %-30s %7.1f" [lindex $item 1] [lindex $item 0]]
    }
  }
}
close $report
