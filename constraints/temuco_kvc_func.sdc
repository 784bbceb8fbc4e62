# function mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
set timing_mode func
source [file join [file dirname [info script]] temuco_kvc.sdc]
