# closing of the routed top: the outputs ask for more hold by the gap between the flat design's mean
# clock arrival and the top's own at the fast corner, measured on this layout, plus what is kept
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_open.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/route_close.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/route_close.spef
}

set flat_mean ""
if {[file exists $::env(FLAT_MEAN)]} {
  set file [open $::env(FLAT_MEAN)]
  regexp {mean_fast_ps\s+(-?[0-9.]+)} [read $file] -> flat_mean
  close $file
}
set top_mean [mean_clock_arrival clk fast]
if {$flat_mean eq "" || $top_mean == 0.0} {
  utl::error FLW 60 "no output hold margin: flat mean '$flat_mean', top mean $top_mean"
}
set margin [expr {$flat_mean - $top_mean + $::env(HOLD_OUTPUT_KEPT)}]
utl::info FLW 61 [format "output hold margin %.1f ps: flat mean %.1f ps, top mean %.1f ps, kept %s ps" \
  $margin $flat_mean $top_mean $::env(HOLD_OUTPUT_KEPT)]
set file [open $::env(RESULTS_DIR)/output_margin.txt w]
puts $file [format "output_margin_ps %.1f\nflat_mean_fast_ps %.1f\ntop_mean_fast_ps %.1f\nkept_ps %s" \
  $margin $flat_mean $top_mean $::env(HOLD_OUTPUT_KEPT)]
close $file

set ::env(HOLD_OUTPUT_MARGIN) [format %.1f $margin]
source $::env(FLOW_DIR)/post_route.tcl
write_db $::env(RESULTS_DIR)/5_2_route.odb
