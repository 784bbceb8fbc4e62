lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set platform $env(PLATFORM_DIR)
file mkdir $out_dir

# slow corner, lvt first for its units and flops, macros last
set libs {}
foreach vt {LVT RVT} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
if {[info exists env(SYNTH_SLVT)] && $env(SYNTH_SLVT)} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]
  }
}
foreach lib $libs {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# cells left to the layout or never used
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHLx* DLLx* SDF* DFF*_ASAP7_75t_R ICG*_ASAP7_75t_R}

# registers as written, for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(SYNTH_THREADS)

foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $top {*}$rtl_files
link_design

# kit clock gates stay, also those held open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
