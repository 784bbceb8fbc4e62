# Timing ECO on the routed layout. The router's wires can leave a path short of the hold that the
# global routes gave it, most often a long input wire, and a few paths short of setup: the layout is
# extracted, setup is mended on the cells of the paths that miss, hold is read at the fast corner
# with the inputs' extra margin, delay cells go in at the ends that miss, and only the nets that
# they touch are routed again. The other cells stay where they are.
set block [ord::get_db_block]

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/eco_hold.spef
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

proc eco_hold_report {label} {
  set slack [worst_slack -min]
  utl::info FLW 50 [format "hold ECO, %s: worst hold %.1f ps" $label $slack]
  return $slack
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_input_delay -min -$::env(HOLD_INPUT_MARGIN) {*}[at_mean_arrival clk] [all_inputs -no_clocks]

# the flat design counts the outputs' hold from the mean arrival over every flop, the partitions'
# included, which at the fast corner falls about 45 ps after the top's own mean (run R39): the top's
# output scan_out[78] read +38.6 ps alone and -6.0 ps flat. A negative minimum output delay asks
# the outputs for that much more hold (a positive one, as in run C11, asks for less)
if {[info exists ::env(HOLD_OUTPUT_MARGIN)]} {
  set_output_delay -min -$::env(HOLD_OUTPUT_MARGIN) {*}[at_mean_arrival clk] [all_outputs]
}
eco_extract
set worst [eco_hold_report "extracted, before"]
set setup_worst [worst_slack -max]
utl::info FLW 52 [format "timing ECO, extracted, before: worst setup %.1f ps" $setup_worst]

if {$worst < $::env(ECO_HOLD_MARGIN) || $setup_worst < $::env(ECO_SETUP_MARGIN)} {
  # the cells as they stand, to find what the repair adds or resizes
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  source $::env(REPAIR_TOOL_TCL)

  # setup first, on the cells of the failing paths, so that the hold repair sees the final sizes
  if {$setup_worst < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$setup_repair_options -verbose
  }
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_repair_options -verbose
  set_dont_use $::env(HOLD_DELAY_CELLS)

  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  utl::info FLW 51 "hold ECO: $changed cells added or resized, [llength $touched] nets to route again"

  # only the new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]] &&
        [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

  eco_extract
  eco_hold_report "extracted, after"
  utl::info FLW 53 [format "timing ECO, extracted, after: worst setup %.1f ps" [worst_slack -max]]
}
