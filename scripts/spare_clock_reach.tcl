# the clock that a later change would give each tied spare clock pin of the routed top: the pin is
# moved in this session alone onto the nearest leaf of the tree, and its arrival is set against the
# top's flip-flops at one corner, all on the placement's estimate of the wires
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set timing_mode func
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc clock_arrival {pin} {
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r -?[\d.]+:(-?[\d.]+)} $text -> arrival]} {
    return ""
  }
  return $arrival
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# leaves of the tree
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  lappend leaves [list $net {*}[centre [$driver getInst]]]
}
if {![llength $leaves]} {
  utl::error FLW 85 "no leaf of the clock tree in [$block getName]"
}

# each tied spare clock pin onto its nearest leaf
set moved {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set tie [$iterm getNet]
    if {$tie eq "NULL" || [$tie getName] ne "[$inst getName]_tie_net"} {
      utl::error FLW 86 "spare clock pin [$inst getName]/[[$iterm getMTerm] getName] is not tied"
    }
    lassign [centre $inst] x y
    set nearest ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $net $distance]
      }
    }
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect [lindex $nearest 0]
    lappend moved [list [$inst getName]/[[$iterm getMTerm] getName] [[lindex $nearest 0] getName] [lindex $nearest 1]]
  }
}
if {![llength $moved]} {
  utl::error FLW 87 "no tied spare clock pin in [$block getName]"
}
estimate_parasitics -placement

# the top's own flip-flops, the partitions' views and the memories aside, against the spares
set flops {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set name [get_full_name $pin]
  if {[string match spare_* $name] || ![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [clock_arrival $pin]
  if {$arrival ne ""} {
    lappend flops $arrival
  }
}
set report [open $::env(REPORT_FILE) w]
puts $report "spare clock pins of [$block getName] on their nearest leaves, $::env(REPORT_CORNER) corner, placement estimate"
set spares {}
foreach entry [lsort -index 0 $moved] {
  lassign $entry pin leaf distance
  set arrival [clock_arrival [get_pins $pin]]
  if {$arrival eq ""} {
    utl::error FLW 88 "no clock arrival at $pin on $leaf"
  }
  lappend spares $arrival
  puts $report [format "spare %s leaf %s distance_um %.1f arrival_ps %.1f" $pin $leaf [expr {$distance / double($dbu)}] $arrival]
}
proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $values]}]
}
lassign [summary $flops] flop_min flop_max flop_mean
lassign [summary $spares] spare_min spare_max spare_mean
lassign [summary [concat $flops $spares]] all_min all_max all_mean
puts $report [format "flops %d min_ps %.1f max_ps %.1f mean_ps %.1f" [llength $flops] $flop_min $flop_max $flop_mean]
puts $report [format "spares %d min_ps %.1f max_ps %.1f mean_ps %.1f" [llength $spares] $spare_min $spare_max $spare_mean]
puts $report [format "skew_ps flops %.1f with_spares %.1f" [expr {$flop_max - $flop_min}] [expr {$all_max - $all_min}]]
puts $report [format "insertion_ps flops %.1f with_spares %.1f" $flop_max $all_max]
close $report
