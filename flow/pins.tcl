# pins drawn from a footprint need no constraints
if {[info exists ::env(PIN_FOOTPRINT)]} {
  return
}

source $::env(FLOORPLAN_PLAN)

foreach group $floorplan_pins {
  set names [lsort -dictionary [lmap port [get_ports [dict get $group ports]] {get_name $port}]]
  set edge [dict get $group edge]
  if {[dict exists $group at]} {
    set layer [lindex [dict get $floorplan_pin_layers $edge] end]
    place_pin -pin_name [lindex $names 0] -layer $layer -location [list [dict get $group at] 0] \
      -force_to_die_boundary
  } else {
    set_io_pin_constraint -pin_names $names \
      -region $edge:[dict get $group from]-[dict get $group to]
  }
}
