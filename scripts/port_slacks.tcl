foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)

# parasitics before the SDC, so that port delays counted from the tree see them, and again after it for the loads
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)
set_propagated_clock [all_clocks]

proc worst_slack {side port check} {
  set worst ""
  foreach end [find_timing_paths $side $port -path_delay $check] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return unconstrained
  }
  return [format %.3f $worst]
}

# every port but the clocks', setup and hold
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
set report [open $::env(SLACK_REPORT) w]
foreach name [lsort -dictionary [dict keys $ports]] {
  if {$name in $clock_ports} continue
  set port [dict get $ports $name]
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  puts $report "$name $direction setup [worst_slack $side $port max]"
  puts $report "$name $direction hold [worst_slack $side $port min]"
}
close $report
