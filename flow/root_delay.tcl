set block [ord::get_db_block]
set db [ord::get_db]
set plan $::env(CTS_PLANNED_LATENCY)
set tolerance $::env(CTS_LATENCY_TOLERANCE)

# mean clock arrival at the flip-flops from the first cell on the clock port's net, late and at the slow
# corner, as the port budgets count it; the port's driving cell is the top's and stays out
proc mean_flop_latency {} {
  set block [ord::get_db_block]
  set first [lmap iterm [[[$block findBTerm $::env(CTS_ROOT_PORT)] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
  set root [get_property [get_pins [lindex $first 0]] arrival_max_rise]
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    set total [expr {$total + $arrival - $root}]
    incr count
  }
  return [expr {$total / $count}]
}

set_propagated_clock [all_clocks]

# the plan counts from the partition's clock pin without the top's driver, whose slew would slow the
# first cell by some 8 ps, so a strong driver stands in until the constraints are read again
set_driving_cell -lib_cell $::env(CTS_ROOT_BUF) -pin Y [get_ports $::env(CTS_ROOT_PORT)]

# the tree builder's branches come out shorter than the planned latency, so the rest is built once,
# between the clock port and the root, where it costs a few buffers and no skew
estimate_parasitics -placement
set latency [mean_flop_latency]
utl::info FLW 75 [format "tree: flip-flops at %.1f ps, planned %.1f ps" $latency $plan]
if {$latency - $plan > $::env(CTS_LATENCY_OVER)} {
  utl::error FLW 79 [format "tree: the branches alone reach the flip-flops at %.1f ps, over the planned %.1f ps" \
    $latency $plan]
}
set port_net [[$block findBTerm $::env(CTS_ROOT_PORT)] getNet]
set stage 0
while {$plan - $latency > $tolerance} {
  if {$stage == 4} {
    utl::error FLW 78 [format "tree: flip-flops at %.1f ps after four root delay stages, planned %.1f ps" $latency $plan]
  }
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set anchor [[lindex $loads 0] getInst]
  set net [odb::dbNet_create $block clkroot_delay_net_$stage]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block [$db findMaster [lindex $::env(CTS_ROOT_DELAY_SIZES) 0]] clkroot_delay_$stage]
  $delay setLocation {*}[$anchor getLocation]
  $delay setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm connect $net
  }
  [$delay findITerm A] connect $port_net
  [$delay findITerm Y] connect $net
  detailed_placement

  # the size that comes nearest the plan
  set best {}
  foreach name $::env(CTS_ROOT_DELAY_SIZES) {
    $delay swapMaster [$db findMaster $name]
    estimate_parasitics -placement
    set candidate [mean_flop_latency]
    utl::info FLW 76 [format "root delay %d as %s: flip-flops at %.1f ps" $stage $name $candidate]
    if {$best eq "" || abs($plan - $candidate) < abs($plan - [lindex $best 1])} {
      set best [list $name $candidate]
    }
  }
  $delay swapMaster [$db findMaster [lindex $best 0]]
  set_dont_touch [get_cells clkroot_delay_$stage]
  set latency [lindex $best 1]
  set port_net $net
  incr stage
}
detailed_placement
estimate_parasitics -placement
set latency [mean_flop_latency]
utl::info FLW 77 [format "tree: %d root delay stages, flip-flops at %.1f ps against the planned %.1f ps" $stage $latency $plan]
read_sdc $::env(FLOW_SDC)
