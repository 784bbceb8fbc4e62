# both sides at every signal pin of the placed partitions, the arrival at an input and the required
# time at an output, and the clock at each partition's clock pin; one corner a session
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_db $::env(BUDGET_ODB)
set timing_mode func
set ::clock_tree_built 1

# the top's port delays count from the register nearest the mean clock arrival, which the constraints pick
# when they are read: read them after the parasitics, as the sign-off does, or they pick by wireless times
read_spef $::env(BUDGET_SPEF)
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

# early and late arrival of the rising edge, from the clock's own line as the clock report reads it
proc clock_arrival {pin} {
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    utl::error FLW 90 "no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# the worst time for the top on one side: an input's latest or earliest arrival, an output's earliest
# required time or latest hold requirement
proc pin_time {pin direction side} {
  set times {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack [get_property $pin slack_${side}_$edge]
    if {$direction eq "input"} {
      if {$arrival ne "" && abs($arrival) < 1e6} {
        lappend times $arrival
      }
    } elseif {$arrival ne "" && $slack ne "" && abs($slack) < 1e6} {
      lappend times [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  if {![llength $times]} {
    return unconstrained
  }
  if {($direction eq "input") == ($side eq "max")} {
    return [format %.1f [tcl::mathfunc::max {*}$times]]
  }
  return [format %.1f [tcl::mathfunc::min {*}$times]]
}

set report [open $::env(BUDGET_REPORT) w]
puts $report "mode $::env(BUDGET_MODE)"
puts $report "corner $::env(BUDGET_CORNER)"
puts $report "period [get_property [get_clocks clk] period]"
set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(BUDGET_PARTITIONS)} continue
  incr partitions
  set head [$inst getName]
  puts $report "clock $head [join [clock_arrival [get_pins $head/clk]]]"
  foreach pin [get_pins $head/*] {
    set name [string range [get_full_name $pin] [string length $head/] end]
    set direction [get_property $pin direction]
    if {$name eq "clk" || $direction ni {input output}} continue
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      puts $report "pin $head $name $direction constant"
    } else {
      puts $report "pin $head $name $direction [pin_time $pin $direction max] [pin_time $pin $direction min]"
    }
  }
}
close $report
if {$partitions == 0} {
  utl::error FLW 91 "no instance of $::env(BUDGET_PARTITIONS) in the top"
}
