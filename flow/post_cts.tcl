set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# the top's partitions are clocked through a trunk of placed buffers, in place of the tree builder's branch
if {[info exists ::env(CTS_TRUNK_PORT)]} {
  source $::env(FLOW_DIR)/trunk.tcl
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
