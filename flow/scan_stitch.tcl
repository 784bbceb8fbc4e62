set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)

# scan flops by place: strips from west to east, each walked north on its west half and back south on
# its east half, so that every chain starts and ends at the south edge where the scan ports are
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

# the tie cell and port buffer that held a scan output low
proc remove_driver {iterm} {
  set driver [$iterm getInst]
  set inputs {}
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach net $inputs {
    set loads [llength [$net getBTerms]]
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach term [$net getITerms] { remove_driver $term }
      odb::dbNet_destroy $net
    }
  }
}

# where the tree clocks the partitions' boundary registers apart, each chain passes the launching
# ones first and the capturing ones last, so that a hop between the groups runs from a later clock
# to an earlier one, the side that hold favours
set groups {}
if {[info exists ::env(CTS_PARTITIONS)]} {
  source $::env(FLOW_DIR)/boundary.tcl
  lassign [boundary_registers $block $::env(CTS_PARTITIONS)] launching capturing
  foreach name $capturing { dict set groups $name 0 }
  foreach name $launching { dict set groups $name 2 }
}

proc walk {strip} {
  set half [expr {[llength $strip] / 2}]
  concat [lsort -integer -index 1 -increasing [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -index 1 -decreasing [lrange $strip $half end]]
}

# with SCAN_CLOCK_GROUPS, a chain also walks the flops of each clock net (the root's or a clock gate's)
# in a run of their own, so that a hop stays under one branch of the tree and its common path
set by_clock [expr {[info exists ::env(SCAN_CLOCK_GROUPS)] && $::env(SCAN_CLOCK_GROUPS)}]

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set parts {}
  foreach flop [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
    set inst [lindex $flop 2]
    set group [expr {[dict exists $groups [$inst getName]] ? [dict get $groups [$inst getName]] : 1}]
    set clock [expr {$by_clock ? [[[$inst findITerm CLK] getNet] getName] : ""}]
    dict lappend parts [list $group $clock] $flop
  }
  # clock nets from south to north by their first flop, within each boundary group
  set order {}
  dict for {key part} $parts {
    lappend order [list [lindex $key 0] [tcl::mathfunc::min {*}[lmap flop $part {lindex $flop 1}]] $key]
  }
  set order [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $order]]
  set strip [concat {*}[lmap entry $order {walk [dict get $parts [lindex $entry 2]]}]]

  set previous [[$block findBTerm "scan_in\[[expr {$first_port + $chain}]\]"] getNet]
  foreach flop $strip {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set out [$inst findITerm QN]
    set previous [$out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_[$inst getId]]
      $out connect $previous
    }
  }

  set port_net [[$block findBTerm "scan_out\[[expr {$first_port + $chain}]\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { remove_driver $iterm }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $strip end 2] getLocation]
  $buffer setPlacementStatus PLACED
  set longest [expr {max($longest, [llength $strip])}]
}
utl::info FLW 11 "scan: [llength $flops] flops in $chain_count chains, longest $longest"
