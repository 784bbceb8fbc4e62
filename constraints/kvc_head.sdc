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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# registered boundary
set boundary_inputs [get_ports {wt_* cfg_* rw_* rq_credit ww_credit rst_n}]
set boundary_outputs [get_ports {sts_* rq_valid rq_page rq_beat rq_slot ww_valid ww_page ww_beat ww_word ww_beats ww_data}]
set boundary_max [expr {$timing_mode eq "shift" ? 4000 : 300}]
set_input_delay {*}$outside -max $boundary_max $boundary_inputs
set_input_delay {*}$outside -min 20 $boundary_inputs
set_output_delay {*}$outside -max $boundary_max $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# scan chains, wired straight to the top's ports
set scan_max [expr {$timing_mode eq "shift" ? 4000 : 500}]
set_input_delay {*}$outside -max $scan_max [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_max [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# scan enable, through the top's buffer tree to every flop and clock gate
set enable_max [expr {$timing_mode eq "shift" ? 4000 : 300}]
set_input_delay {*}$outside -max $enable_max [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

if {$timing_mode eq "flow"} {
  # scan_en moves only while the clock runs at the shift rate, so the flow gives its setup four function
  # cycles and keeps its hold check; the shift mode times it at 10 ns
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}
