foreach lef $::env(SLACK_LEFS) {
  read_lef $lef
}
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

# the sign-off's analysis settings
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# lines as in the sign-off's record, with times in ns
set report [open $::env(SLACK_REPORT) w]
proc record {args} {
  puts $::report [join $args \t]
}
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

set ports {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {input output}} {
    record port [get_full_name $port] $direction
    lappend ports $port
  }
}

# worst path of every endpoint, and its startpoint
foreach check {max min} {
  foreach end [find_timing_paths -path_delay $check -group_path_count 10000000] {
    set pin [$end pin]
    record slack $check [$end check_role] [$pin is_top_level_port] [ns [$end slack]] [get_full_name $pin] \
      [get_full_name [get_property $end startpoint]]
  }
}

# worst path from or to every port, since an input's own worst path need not be the worst at its endpoint
foreach port $ports {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst {max unconstrained min unconstrained}
  foreach end [find_timing_paths $side $port -path_delay min_max] {
    set check [$end min_max]
    if {[dict get $worst $check] eq "unconstrained" || [$end slack] < [dict get $worst $check]} {
      dict set worst $check [$end slack]
    }
  }
  dict for {check slack} $worst {
    record port_slack $check [get_full_name $port] [expr {$slack eq "unconstrained" ? $slack : [ns $slack]}]
  }
}

# the registers that port delays count from, for the log
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]*),(.*)$} $key -> clock pin
  puts "reference $clock $pin"
}
record end
close $report
