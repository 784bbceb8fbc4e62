# the layout flow leaves scan_en free and times it at the function clock
if {![info exists timing_mode]} {
  set timing_mode flow
}
source [file join [file dirname [info script]] clock.sdc]

# the score banks and staging pages have a typical view only
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# drivers and loads; a timing view of the block leaves the driver out, since it would count it into every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# before the tree is built, the registers are taken at the planned 250 ps from the clock pin and
# the port delays with them, since the budgets count from the registers' mean arrival; synthesis
# would otherwise count an estimated tree against the outputs' budgets only
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 250 [get_clocks clk]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# registered boundary and scan chains, budgets by interface in function and in shift; the scan chains
# and scan_en come straight from the top's ports, which take 4 ns of the shift cycle themselves. In
# function mode the scan ports' budgets are the top's south port delay (half the period, so one figure
# a speed grade) and the top's own 145 ps in and 245 ps out; the other budgets are the top's registers
# and wires alone, the same at both grades
set south_port [dict get {1g15 435 1g2 416.7} $speed_grade]
set scan_in_max [expr {$south_port + 145}]
set scan_out_max [expr {$south_port + 245}]
foreach {boundary_direction boundary_ports boundary_max shift_max boundary_min} [subst {
  input {wt_*} 380 4000 20
  input {cfg_*} 480 4000 20
  input {rst_n} 380 4000 20
  input {rq_credit ww_credit} 430 4000 20
  input {rw_*} 580 4000 20
  output {sts_*} 510 4000 0
  output {rq_valid rq_page rq_beat rq_slot} 590 4000 0
  output {ww_valid ww_page ww_beat ww_word ww_beats ww_data} 640 4000 0
  input {scan_in} $scan_in_max 5000 0
  output {scan_out} $scan_out_max 5000 0
  input {scan_en} 300 5000 0
}] {
  if {$timing_mode eq "shift"} {
    set boundary_max $shift_max
  }
  set_${boundary_direction}_delay {*}$outside -max $boundary_max [get_ports $boundary_ports]
  set_${boundary_direction}_delay {*}$outside -min $boundary_min [get_ports $boundary_ports]
}

if {$timing_mode eq "flow"} {
  # scan_en moves only while the clock runs at the shift rate, so the flow gives its setup four function
  # cycles and keeps its hold check; the shift mode times it at 10 ns
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}
