source [file join [file dirname [info script]] flat_design.tcl]
set report [open $::env(FLAT_REPORT) w]
puts $report "mode $::env(FLAT_MODE)"
puts $report "corner $::env(FLAT_CORNER)"

# slack and total negative slack, none where no path is constrained
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {$worst > 1e15} {
    puts $report "${check}_wns_ps none"
  } else {
    puts $report [format "%s_wns_ps %.1f" $check $worst]
  }
  puts $report [format "%s_tns_ps %.1f" $check $total]
}

# register and memory clock pins that no clock reaches
set unclocked {}
set tied 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    if {[tied_clock_pin $pin]} {
      incr tied
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
}
puts $report "clock_pins [llength [all_registers -clock_pins]]"
puts $report "tied_clock_pins $tied"
puts $report "unclocked_pins [llength $unclocked]"
foreach pin [lrange $unclocked 0 19] {
  puts $report "unclocked $pin"
}
close $report

check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
