# the mean clock arrival over both levels' registers at one corner, for the top's output hold margin
source $::env(FLAT_SCRIPTS)/flat_design.tcl
set mean [mean_clock_arrival clk]
if {$mean == 0.0} {
  utl::error ECO 30 "no clock arrival at the registers of the flat design"
}
set file [open $::env(FLAT_MEAN) w]
puts $file [format "mean_%s_ps %.1f" $::env(FLAT_CORNER) $mean]
puts $file "registers [llength [all_registers -clock_pins]]"
close $file
