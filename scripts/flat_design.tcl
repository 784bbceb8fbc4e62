foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# the partition's netlist under each of the four copies
read_verilog $::env(HEAD_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design temuco_kvc

foreach head {u_head0 u_head1 u_head2 u_head3} {
  read_spef -path $head $::env(HEAD_SPEF)
}
read_spef $::env(TOP_SPEF)

# before the tree is built the clock stays ideal, so that placed layouts can be timed too
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the partition's memories have a typical view only, as in its own constraints
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# a spare register whose clock pin is tied by design, to be connected by a later change
proc tied_clock_pin {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match TIE* [get_property [$driver instance] ref_name]]} {
      return 1
    }
  }
  return 0
}
