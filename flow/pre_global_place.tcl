# the pin placer has run by now, even with the pins drawn, since the flow clears the floorplan's own
# settings before it; the footprint's pins are drawn again
if {[info exists ::env(PIN_FOOTPRINT)]} {
  source $::env(FLOW_DIR)/footprint_pins.tcl
}
if {[info exists ::env(PARTITION_REPEATER)]} {
  source $::env(FLOW_DIR)/partition_repeaters.tcl
}
