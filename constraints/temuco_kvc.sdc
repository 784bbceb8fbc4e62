# the layout flow leaves scan_en free and times it at the function clock
if {![info exists timing_mode]} {
  set timing_mode flow
}
source [file join [file dirname [info script]] clock.sdc]

# the page map and free list have a typical view only
foreach macro {fakeram7_2048x39 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# attention engine, west edge: 45% of the function period
set west_max [expr {$timing_mode eq "shift" ? 4000 : [dict get {1g15 390 1g2 375} $speed_grade]}]
set west_inputs [get_ports {wt_* cmd_* rsp_*} -filter "direction == input"]
set west_outputs [get_ports {wt_* cmd_* rsp_*} -filter "direction == output"]
set_input_delay {*}$outside -max $west_max $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_max $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# network, reset and scan, south edge: 50% of the function period
set south_max [expr {$timing_mode eq "shift" ? 4000 : [dict get {1g15 435 1g2 416.7} $speed_grade]}]
set south_inputs [get_ports {rd_* wr_* scan_* rst_n} -filter "direction == input"]
set south_outputs [get_ports {rd_* wr_* scan_*} -filter "direction == output"]
set_input_delay {*}$outside -max $south_max $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $south_max $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

if {$timing_mode eq "flow"} {
  # scan_en moves only while the clock runs at the shift rate, so the flow gives its setup four function
  # cycles and keeps its hold check; the shift mode times it at 10 ns
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}
