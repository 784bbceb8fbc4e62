# two speed grades share one layout: 1.15 GHz and 1.2 GHz (SPEED_GRADE 1g15 or 1g2); the layout flow
# closes the faster one, and sign-off times each configuration at its own grade. Every session names
# its grade, so that no report of one grade is compared with another's
if {[info exists ::SPEED_GRADE]} {
  set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
} else {
  error "SPEED_GRADE is not set: 1g15 or 1g2"
}
set function_period [dict get {1g15 869.5 1g2 833.3} $speed_grade]
set clock_period [expr {$timing_mode eq "shift" ? 10000.0 : $function_period}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
