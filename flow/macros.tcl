source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

# instances of each master in name order, hardened blocks by name
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend found [[$inst getMaster] getName] [$inst getName]
  }
}
set taken {}
foreach place $floorplan_macros {
  set master [dict get $place master]
  if {[dict exists $place name]} {
    set name [dict get $place name]
  } else {
    set used [expr {[dict exists $taken $master] ? [llength [dict get $taken $master]] : 0}]
    set name [lindex [lsort -dictionary [dict get $found $master]] $used]
  }
  if {$name eq ""} {
    utl::error FLW 1 "no instance of $master left for [dict get $place x] [dict get $place y]"
  }
  dict lappend taken $master $name
  place_macro -macro_name $name -location [list [dict get $place x] [dict get $place y]] \
    -orientation [dict get $place orient]
}

# every macro of the netlist has a place
dict for {master names} $found {
  set used [expr {[dict exists $taken $master] ? [llength [dict get $taken $master]] : 0}]
  if {$used != [llength $names]} {
    utl::error FLW 2 "$master: [llength $names] instances, $used places"
  }
}

# channels between partitions: empty ones, and soft blockages that keep logic out and let buffers in
set units [$block getDbUnitsPerMicron]
foreach channel $floorplan_channels {
  lassign [lmap value $channel {expr {round($value * $units)}}] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
foreach channel $floorplan_buffer_channels {
  lassign [lmap value $channel {expr {round($value * $units)}}] x1 y1 x2 y2
  [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
}
