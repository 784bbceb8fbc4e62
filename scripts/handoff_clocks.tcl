source [file join [file dirname [info script]] flat_design.tcl]

# late arrival of the rising clock edge, read from the clock's own line of the arrival report as the
# flat clock check does, since the arrival property also counts data paths through clock gate enables
proc clock_arrival {pin} {
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r -?[\d.]+:(-?[\d.]+)} $text -> arrival]} {
    utl::error FLW 82 "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc add {groups pin} {
  global arrivals
  set arrival [clock_arrival $pin]
  foreach group $groups {
    lappend arrivals($group) $arrival
  }
}

set heads [lsort [lmap pin [get_pins u_head*/clk] {get_name [get_property $pin instance]}]]
if {[llength $heads] != 4} {
  utl::error FLW 83 "found [llength $heads] partition clock pins instead of 4"
}
foreach head $heads {
  add partition_clock_pin [get_pins $head/clk]
}

set tied 0
foreach pin [all_registers -clock_pins] {
  if {[tied_clock_pin $pin]} {
    incr tied
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_head\d)/} $name -> head] ? $head : "top"}]
  if {[get_property [$pin instance] is_memory]} {
    set groups [list all_sram [expr {$level eq "top" ? "top_sram" : "partition_sram"}]]
  } elseif {$level eq "top"} {
    set groups {all_flop top_flop}
  } else {
    set groups [list all_flop partition_flop ${level}_flop]
  }
  add [list all_sink {*}$groups] $pin
}

set report [open $::env(FLAT_REPORT) w]
puts $report "Flat clock tree of temuco_kvc, $::env(FLAT_MODE) mode, $::env(FLAT_CORNER) corner"
puts $report "Insertion is the late arrival of the rising edge from the clk port, in ps."
puts $report "Spare register clock pins tied by design, left out: $tied"
puts $report ""
puts $report [format "%-20s %6s %8s %8s %8s %8s" group pins min max mean skew]
set order {partition_clock_pin partition_flop}
lappend order {*}[lmap head $heads {string cat $head _flop}]
lappend order partition_sram top_sram all_sram top_flop all_flop all_sink
foreach group $order {
  if {![info exists arrivals($group)]} {
    utl::error FLW 84 "no clock pins in group $group"
  }
  set values $arrivals($group)
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-20s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $low $high $mean \
    [expr {$high - $low}]]
}

puts $report ""
puts $report "Partition clock pins"
foreach head $heads {
  puts $report [format "  %-10s %8.1f" $head/clk [clock_arrival [get_pins $head/clk]]]
}
close $report
