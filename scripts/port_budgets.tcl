# arrival and required time at every signal pin of the placed partitions, and the clock at each
# partition's clock pin, on the routed top with the partitions' timing views; one corner a session
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_db $::env(BUDGET_ODB)
set timing_mode func
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
read_spef $::env(BUDGET_SPEF)
set_propagated_clock [all_clocks]

# the clock's own line of the arrival report, as the clock report reads it
proc clock_arrival {pin} {
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r -?[\d.]+:(-?[\d.]+)} $text -> arrival]} {
    utl::error FLW 90 "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc worst {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_max_$edge]
    if {$value ne "" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return $values
}

set report [open $::env(BUDGET_REPORT) w]
puts $report "period [get_property [get_clocks clk] period]"
set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(BUDGET_PARTITIONS)} continue
  incr partitions
  set head [$inst getName]
  puts $report "clock $head [clock_arrival [get_pins $head/clk]]"
  foreach pin [get_pins $head/*] {
    set name [string range [get_full_name $pin] [string length $head/] end]
    set direction [get_property $pin direction]
    if {$name eq "clk" || $direction ni {input output}} continue

    # an input's latest arrival, an output's latest time that the top's registers still take
    if {$direction eq "input"} {
      set times [worst $pin arrival]
    } else {
      set times {}
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {$arrival ne "" && $slack ne "" && abs($slack) < 1e6} {
          lappend times [expr {$arrival + $slack}]
        }
      }
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      puts $report "pin $head $name $direction constant"
    } elseif {![llength $times]} {
      puts $report "pin $head $name $direction unconstrained"
    } elseif {$direction eq "input"} {
      puts $report [format "pin %s %s input %.1f" $head $name [tcl::mathfunc::max {*}$times]]
    } else {
      puts $report [format "pin %s %s output %.1f" $head $name [tcl::mathfunc::min {*}$times]]
    }
  }
}
close $report
if {$partitions == 0} {
  utl::error FLW 91 "no instance of $::env(BUDGET_PARTITIONS) in the top"
}
