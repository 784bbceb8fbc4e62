# timing closure of the patched layout: extracted, setup mended on the cells of failing paths, hold
# padded with delay cells at the ends that miss, only the new and changed cells placed and only their
# nets routed again, then the fillers back in the gaps
source $::env(ECO_SCRIPTS)/session.tcl

# port delays count from the registers' mean clock arrival, taken on the extracted layout
eco_extract eco_close_before
if {[info exists ::env(HOLD_INPUT_MARGIN)]} {
  set_input_delay -min -$::env(HOLD_INPUT_MARGIN) {*}[at_mean_arrival clk] [all_inputs -no_clocks]
}

# outputs: the flat design counts their hold from the mean clock arrival over both levels' registers,
# which falls later than the top's own at the fast corner; the gap is measured, not assumed
if {[info exists ::env(ECO_FLAT_MEAN)]} {
  set flat_mean ""
  if {[file exists $::env(ECO_FLAT_MEAN)]} {
    set file [open $::env(ECO_FLAT_MEAN)]
    regexp {mean_fast_ps\s+(-?[0-9.]+)} [read $file] -> flat_mean
    close $file
  }
  set top_mean [mean_clock_arrival clk fast]
  if {$flat_mean eq "" || $top_mean == 0.0} {
    utl::error ECO 20 "no output hold margin: flat mean '$flat_mean', top mean $top_mean"
  }
  set output_margin [expr {$flat_mean - $top_mean + $::env(HOLD_OUTPUT_KEPT)}]
  utl::info ECO 21 [format "output hold margin %.1f ps: flat mean %.1f ps, top mean %.1f ps, kept %s ps" \
    $output_margin $flat_mean $top_mean $::env(HOLD_OUTPUT_KEPT)]
  set file [open $::env(ECO_DIR)/output_margin.txt w]
  puts $file [format "output_margin_ps %.1f\nflat_mean_fast_ps %.1f\ntop_mean_fast_ps %.1f\nkept_ps %s" \
    $output_margin $flat_mean $top_mean $::env(HOLD_OUTPUT_KEPT)]
  close $file
  set_output_delay -min -$output_margin {*}[at_mean_arrival clk] [all_outputs]
}

set hold_worst [worst_slack -min]
set setup_worst [worst_slack -max]
utl::info ECO 22 [format "extracted, before: setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

if {$hold_worst < $::env(ECO_HOLD_MARGIN) || $setup_worst < $::env(ECO_SETUP_MARGIN)} {
  global_route -start_incremental
  source $::env(REPAIR_TOOL_TCL)
  # setup with buffers allowed, for the patch's new nets that span the die where one gate now serves
  # several units; cells stay where they are, which keeps the clock tree.  The router's design repair
  # is left out: on the top it buffered 2,836 nets of the release's layout against coupling
  if {$setup_worst < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
  }
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_repair_options
  set_dont_use $::env(HOLD_DELAY_CELLS)

  set touched {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  utl::info ECO 23 "repair: [llength $touched] nets to route again"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
}

# fillers and decaps back in the gaps
filler_placement $::env(FILL_MASTERS)
global_connect
check_placement

# cells the repair added or resized, for the frozen check's list
set out [open $::env(ECO_DIR)/repair_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "FILLER*" $master] || [string match "DECAP*" $master]} continue
  if {![dict exists $masters $name]} {
    puts $out "added\t$name\t$master"
  } elseif {[dict get $masters $name] ne $master} {
    puts $out "resized\t$name\t$master"
  }
}
close $out

eco_extract eco_close_after
utl::info ECO 24 [format "extracted, after: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
write_db $::env(ECO_OUT)
