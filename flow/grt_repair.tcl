# setup repair on the global routes, without the design repair that buffered most nets of the top
global_route -start_incremental
estimate_parasitics -global_routing
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  # hold first, with the delay cells and the inputs' extra margin as after the tree, so that the setup
  # repair's own hold pass finds little left to mend with plain buffers; the margin is smaller than
  # after the tree, since the routed ECO mends the rest on extracted wires
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_input_delay -min -$::env(HOLD_INPUT_MARGIN) {*}[at_mean_arrival clk] [all_inputs -no_clocks]
  source $::env(REPAIR_TOOL_TCL)
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing_helper -hold {*}$hold_repair_options -hold_margin $::env(GRT_HOLD_MARGIN)
  set_dont_use $::env(HOLD_DELAY_CELLS)
  read_sdc $::env(FLOW_SDC)

  repair_timing_helper -setup {*}$setup_repair_options
} else {
  repair_timing_helper -setup
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
