# failing endpoints of one level, or of both levels flat, in one mode and corner: for each endpoint
# its worst path's slack, start point and end point, for scripts/grade_classes.py to sort into classes
# GRADE_LEVEL kvc_head, temuco_kvc or flat; GRADE_LIBS, GRADE_SDC, GRADE_OUT, GRADE_CHECK setup or hold;
# kvc_head and temuco_kvc read GRADE_NETLIST and GRADE_SPEF, flat reads what scripts/flat_design.tcl reads
set level $::env(GRADE_LEVEL)
if {$level eq "flat"} {
  set ::env(FLAT_LIBS) $::env(GRADE_LIBS)
  set ::env(FLAT_SDC) $::env(GRADE_SDC)
  set ::env(FLAT_CLOCKS) propagated
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  foreach lib $::env(GRADE_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(GRADE_NETLIST)
  link_design $level
  read_spef $::env(GRADE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(GRADE_SDC)
  set_propagated_clock [all_clocks]
}

set side [dict get {setup max hold min} $::env(GRADE_CHECK)]
set limit [expr {[info exists ::env(GRADE_SLACK_MAX)] ? $::env(GRADE_SLACK_MAX) : 0.0}]
set out [open $::env(GRADE_OUT) w]
puts $out "# level $level, $::env(GRADE_CHECK), period [get_property [get_clocks clk] period] ps, endpoints with slack under $limit ps"
puts $out "# slack_ps\tstartpoint\tendpoint"
set count 0
foreach path [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $limit] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.1f\t%s\t%s" [get_property $path slack] $start $end]
  incr count
}
puts $out "# endpoints $count"
close $out
puts "grade_paths: $count endpoints"
