# shift mode: scan_en is left free, so that every clock gate passes the clock and both the
# scan and the function paths of every flop are timed at the shift period
set timing_mode shift
source [file join [file dirname [info script]] temuco_kvc.sdc]
