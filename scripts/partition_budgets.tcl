# the partition alone when its database is given, otherwise the flat design with its four placements
set alone [info exists ::env(BUDGET_ODB)]
if {$alone} {
  foreach lib $::env(BUDGET_LIBS) {
    read_liberty $lib
  }
  read_db $::env(BUDGET_ODB)
  read_spef $::env(BUDGET_SPEF)

  # the port delays count from the flop nearest the mean arrival, so the tree's delays must be known;
  # the inputs get no driver, as in the partition's timing views, so that clk is ideal at the pin
  set ::clock_tree_built 1
  set ::env(TIMING_VIEW) 1
  read_sdc $::env(BUDGET_SDC)
  set_propagated_clock [all_clocks]
  set mode $::env(BUDGET_MODE)
  set corner $::env(BUDGET_CORNER)
  set output $::env(BUDGET_REPORT)
} else {
  source [file join [file dirname [info script]] flat_design.tcl]
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set output $::env(FLAT_REPORT)
}
set interfaces {wt_ cfg_ sts_ rq_ rw_ ww_ scan_ rst_n}

# early or late arrival of the rising clock edge, from the clock's own line of the arrival report
proc clock_arrival {pin {side late}} {
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    utl::error FLW 85 "no clock arrival at [get_full_name $pin]"
  }
  return [set $side]
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

# latency from each partition clock pin to its flops and memory clock pins
if {$alone} {
  set scopes alone
  set root(alone) [clock_arrival [get_ports clk]]
} else {
  set scopes [lsort [lmap pin [get_pins u_head*/clk] {get_name [get_property $pin instance]}]]
  if {[llength $scopes] != 4} {
    utl::error FLW 86 "found [llength $scopes] partition clock pins instead of 4"
  }
  foreach scope $scopes {
    set root($scope) [clock_arrival [get_pins $scope/clk]]
  }
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {$alone} {
    set scope alone
  } elseif {![regexp {^(u_head\d)/} $name -> scope]} {
    continue
  }
  set kind [expr {[get_property [$pin instance] is_memory] ? "sram" : "flop"}]
  lappend latency($scope,$kind) [expr {[clock_arrival $pin] - $root($scope)}]
}

set report [open $output w]
if {$alone} {
  puts $report "Partition kvc_head alone without input drivers, $mode mode, $corner corner, times in ps"
} else {
  puts $report "Partition kvc_head in the flat design, $mode mode, $corner corner, times in ps"
}
puts $report ""
puts $report "Clock latency from the partition's clk pin (late arrival of the rising edge)"
puts $report [format "%-10s %-6s %8s %8s %8s %8s %8s" placement sinks pins min max mean clk_pin]
foreach scope $scopes {
  foreach kind {flop sram} {
    if {![info exists latency($scope,$kind)]} {
      utl::error FLW 87 "no $kind clock pins in placement $scope"
    }
    lassign [summary $latency($scope,$kind)] count low high mean
    lappend spread($kind) $low $high $mean
    puts $report [format "%-10s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $scope $kind \
      $count $low $high $mean $root($scope)]
  }
}
if {!$alone} {
  puts $report ""
  puts $report "Spread of the latency between the four placements"
  puts $report [format "%-6s %8s %8s %8s" sinks min max mean]
  foreach kind {flop sram} {
    set columns {}
    foreach index {0 1 2} {
      set values [lmap {low high mean} $spread($kind) {lindex [list $low $high $mean] $index}]
      lappend columns [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    puts $report [format "%-6s %8.1f %8.1f %8.1f" $kind {*}$columns]
  }
}

proc interface_of {port} {
  foreach prefix $::interfaces {
    if {[string match $prefix* $port]} {
      return $prefix
    }
  }
  return ""
}

# port delays as the constraints set them, read back from the applied constraints
if {$alone} {
  set written $output.sdc
  write_sdc $written
  set file [open $written]
  set lines [split [read $file] \n]
  close $file
  set pattern {^set_(input|output)_delay (\S+) .*-(min|max) .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
  foreach line $lines {
    if {![string match {set_*put_delay *} $line]} {
      continue
    }
    if {![regexp $pattern $line -> direction delay side reference port]} {
      utl::error FLW 88 "unparsed line in the written constraints: $line"
    }
    set interface [interface_of [regsub {\[\d+\]$} $port {}]]
    if {$interface eq ""} {
      utl::error FLW 89 "port $port is in no interface group"
    }
    lappend budget($interface,$direction,$side) $delay
    set references($reference) 1
    set constrained($port) $direction
    set port_delay($port,$side) $delay
    if {$side eq "max"} {
      lappend port_budgets [list $port $direction $delay]
    }
  }

  # each port's budget and the reference flop's latency, for the check of the top's share
  if {[info exists ::env(BUDGET_PORTS)]} {
    set file [open $::env(BUDGET_PORTS) w]
    foreach reference [array names references] {
      puts $file [format "reference %s %.1f" $reference [expr {[clock_arrival [get_pins $reference]] - $root(alone)}]]
    }
    foreach entry [lsort -index 0 -dictionary $port_budgets] {
      puts $file [join $entry]
    }
    close $file
  }

  # both sides of each port's budget and the reference flop's early and late latency
  if {[info exists ::env(BUDGET_LIMITS)]} {
    set file [open $::env(BUDGET_LIMITS) w]
    puts $file "mode $mode"
    puts $file "corner $corner"
    set root_early [clock_arrival [get_ports clk] early]
    foreach reference [array names references] {
      set pin [get_pins $reference]
      puts $file [format "reference %s %.1f %.1f" $reference [expr {[clock_arrival $pin early] - $root_early}] \
        [expr {[clock_arrival $pin] - $root(alone)}]]
    }
    foreach port [lsort -dictionary [array names constrained]] {
      foreach side {max min} {
        if {![info exists port_delay($port,$side)]} {
          utl::error FLW 92 "port $port has no $side delay"
        }
      }
      puts $file [format "%s %s %.1f %.1f" $port $constrained($port) $port_delay($port,max) $port_delay($port,min)]
    }
    close $file
  }
  puts $report ""
  puts $report "Port delays outside the partition, from the clock at the reference flop"
  puts $report [format "%-9s %-9s %6s %10s %10s" interface direction ports max min]
  foreach interface $interfaces {
    foreach direction {input output} {
      if {![info exists budget($interface,$direction,max)]} {
        continue
      }
      set range {}
      foreach side {max min} {
        set values [lsort -real -unique $budget($interface,$direction,$side)]
        lappend range [join [lmap value [list [lindex $values 0] [lindex $values end]] {format %.0f $value}] " to "]
      }
      set range [lmap item $range {regsub {^(\S+) to \1$} $item {\1}}]
      puts $report [format "%-9s %-9s %6d %10s %10s" $interface $direction \
        [llength $budget($interface,$direction,max)] {*}$range]
    }
  }
  set free [lmap port [get_ports -filter "direction == input || direction == output" *] {
    set name [get_full_name $port]
    if {[info exists constrained($name)] || $name eq "clk"} continue
    set name
  }]
  puts $report "ports without a delay: [expr {[llength $free] ? [join $free] : {none but clk}}]"
  foreach reference [array names references] {
    puts $report [format "reference flop %s, latency %.1f" $reference \
      [expr {[clock_arrival [get_pins $reference]] - $root(alone)}]]
  }
}

# worst slack of the paths through each interface group of each placement
if {!$alone} {
  puts $report ""
  puts $report "Worst slack of the paths through the partition's pins"
  puts $report [format "%-9s %6s %-6s %9s %9s %9s %9s" interface pins check {*}$scopes]
  foreach interface $interfaces {
    foreach {check side} {setup max hold min} {
      set row {}
      foreach scope $scopes {
        set pins [get_pins $scope/$interface*]
        set paths [find_timing_paths -path_delay $side -through $pins]
        lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      }
      puts $report [format "%-9s %6d %-6s %9s %9s %9s %9s" $interface [llength $pins] $check {*}$row]
    }
  }
}
close $report
