source [file join [file dirname [info script]] flat_design.tcl]
set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing of temuco_kvc, $::env(FLAT_MODE) mode, $::env(FLAT_CORNER) corner, times in ps"
puts $report ""

# endpoint summary
puts $report [format "%-6s %10s %12s %10s %10s" check wns tns violating endpoints]
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$worst > 1e15} {
    utl::error FLW 81 "no constrained $check path"
  }
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $report [format "%-6s %10.1f %12.1f %10d %10d" $check $worst $total \
    [sta::endpoint_violation_count $side] [sta::endpoint_count]]
}

foreach {check side} {setup max hold min} {
  puts $report ""
  puts $report "Worst 20 $check endpoints"
  puts $report [format "%10s  %s" slack endpoint]
  foreach path [find_timing_paths -path_delay $side -group_path_count 20 -sort_by_slack] {
    lappend slacks($check) [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  foreach item [lrange [lsort -real -index 0 $slacks($check)] 0 19] {
    puts $report [format "%10.1f  %s" {*}$item]
  }
}

# worst paths in full
foreach {check side} {setup max hold min} {
  puts $report ""
  puts $report "Worst 10 $check paths of each path group"
  sta::with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -fields {slew cap} -digits 1
  }
  puts $report $text
}
close $report
