set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# the top's partitions are clocked through a trunk of placed buffers, in place of the tree builder's branch
if {[info exists ::env(CTS_TRUNK_PORT)]} {
  source $::env(FLOW_DIR)/trunk.tcl
}

# the top's spare pool, placed once the tree stands so that the tree is built on the placement that
# the top would have without it; the spares' clock pins are tied, so the tree does not reach them
if {[info exists ::env(SPARE_AFTER_TREE)] && $::env(SPARE_AFTER_TREE)} {
  source $::env(FLOW_DIR)/spares.tcl
  detailed_placement
}

# a clock gate that an input enables checks its enable at its own clock pin, some 200 ps before its
# flops, against an input delay of half the period; where that leaves too little slack after the tree,
# a buffer before the gate's clock pin clocks the gate and its flops later, which the tree builder does
# not do for a latency set on a gate. The buffer is sized for a set shift, since every picosecond moves
# the gate's flops too and costs hold cells on the paths into them, and the repairs that follow mend
# the enable's own path
proc gate_clock {name} {
  get_property [get_pins $name/CLK] arrival_max_rise
}
if {[info exists ::env(CTS_GATE_DELAY_CELLS)]} {
  source $::env(FLOW_DIR)/boundary.tcl
  estimate_parasitics -placement
  foreach name [input_gated_clock_gates [ord::get_db_block] 3] {
    set pin [get_pins $name/ENA]
    set slack [tcl::mathfunc::min [get_property $pin slack_max_rise] [get_property $pin slack_max_fall]]
    if {$slack >= $::env(CTS_GATE_SLACK)} continue
    set before [gate_clock $name]
    set delay [insert_buffer -buffer_cell [lindex $::env(CTS_GATE_DELAY_CELLS) 0] -load_pins [get_pins $name/CLK] \
      -buffer_name clkgate_delay -net_name clkgate_delay_net]
    set db_delay [[ord::get_db_block] findInst [get_full_name $delay]]
    set best {}
    foreach cell $::env(CTS_GATE_DELAY_CELLS) {
      $db_delay swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set shift [expr {[gate_clock $name] - $before}]
      if {$best eq "" || abs($shift - $::env(CTS_GATE_SHIFT)) < abs([lindex $best 1] - $::env(CTS_GATE_SHIFT))} {
        set best [list $cell $shift]
      }
    }
    $db_delay swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    utl::info FLW 34 [format "clock gate %s: enable slack %.1f ps, clocked %.1f ps later by a %s" \
      $name $slack [lindex $best 1] [lindex $best 0]]
  }
  detailed_placement
}

# the rest of the planned latency, at the root
if {[info exists ::env(CTS_PLANNED_LATENCY)]} {
  source $::env(FLOW_DIR)/root_delay.tcl
}

# scan chains by the tree's leaves, before hold repair
if {![info exists ::env(SCAN_RESTITCH)] || $::env(SCAN_RESTITCH)} {
  source $::env(FLOW_DIR)/scan_restitch.tcl
}

# the top's scan hops and port registers need more hold buffers than the default cap of a fifth of the cells
if {![info exists ::env(HOLD_DELAY_CELLS)]} {
  repair_timing_helper -max_buffer_percent 40
  detailed_placement
  return
}

# setup first, while the delay cells are still barred
repair_timing_helper -setup -hold_margin 0

# sign-off read the inputs' hold 7 ps worse than the flow did, so their minimum delay is lowered for the
# hold repair alone and the constraints are read again after it
set_input_delay -min -$::env(HOLD_INPUT_MARGIN) {*}[at_mean_arrival clk] [all_inputs -no_clocks]
source $::env(REPAIR_TOOL_TCL)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -hold {*}$hold_repair_options -max_buffer_percent 40
set_dont_use $::env(HOLD_DELAY_CELLS)
read_sdc $::env(FLOW_SDC)
detailed_placement
