source $::env(FLOW_DIR)/scan_stitch.tcl

# the top's spares go in after its tree (flow/post_cts.tcl)
if {![info exists ::env(SPARE_AFTER_TREE)] || !$::env(SPARE_AFTER_TREE)} {
  source $::env(FLOW_DIR)/spares.tcl
}
