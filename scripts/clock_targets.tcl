source [file join [file dirname [info script]] flat_design.tcl]
set report [open $::env(FLAT_REPORT) w]
puts $report "mode $::env(FLAT_MODE)"
puts $report "corner $::env(FLAT_CORNER)"
puts $report "clocks $::env(FLAT_CLOCKS)"

# late arrival of the rising clock edge at every flop and memory clock pin, by group
# the arrival property of a pin also counts data paths through the enables of clock gates,
# so the clock's own line of the arrival report is read instead
set unreached 0
set tied 0
set sink_slew 0.0
set sink_slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $sink_slew} {
    set sink_slew $slew
    set sink_slew_pin [get_full_name $pin]
  }
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r -?[\d.]+:(-?[\d.]+)} $text -> arrival]} {
    if {[tied_clock_pin $pin]} {
      incr tied
    } else {
      incr unreached
    }
    continue
  }
  set name [get_full_name $pin]
  set kind [expr {[get_property [$pin instance] is_memory] ? "memory" : "flop"}]
  set level [expr {[regexp {^(u_head\d)/} $name -> head] ? $head : "top"}]
  foreach group [list $kind ${level}_$kind] {
    if {![info exists low($group)] || $arrival < $low($group)} {
      set low($group) $arrival
      set first($group) $name
    }
    if {![info exists high($group)] || $arrival > $high($group)} {
      set high($group) $arrival
      set last($group) $name
    }
    incr count($group)
  }
}
puts $report "unreached_pins $unreached"
puts $report "tied_clock_pins $tied"
puts $report [format "sink_slew %.1f %s" $sink_slew $sink_slew_pin]
foreach group [lsort [array names count]] {
  puts $report [format "arrival %s %d %.1f %.1f %s %s" $group $count($group) $low($group) $high($group) \
    $first($group) $last($group)]
}

# slew at every leaf pin of the clock network: buffers, gates and clock pins
set worst 0.0
set worst_pin ""
set pins 0
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set slew [get_property $pin slew_max]
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts $report [format "clock_slew %d %.1f %s" $pins $worst $worst_pin]
close $report

report_clock_latency -digits 1
report_clock_skew -digits 1
