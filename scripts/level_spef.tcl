foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# a placed layout has no wires yet, so its parasitics are estimated from the placement
if {$::env(PARASITICS) eq "estimate"} {
  estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF_FILE)
}
