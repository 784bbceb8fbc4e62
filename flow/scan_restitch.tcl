set block [ord::get_db_block]
set first_port $::env(SCAN_FIRST_PORT)

# the next scan input or the chain's end behind a net, also through buffers that repair put on a long hop;
# such buffers stay with the flop or port that drives them
proc next_hop {net chain depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SI" || [[$iterm getInst] getName] eq "scan_out_buffer_$chain")} {
      return [list $iterm $net]
    }
  }
  if {$depth == 4} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set found [next_hop $out $chain [expr {$depth + 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return {}
}

# chains as stitched after global placement, traced from their scan inputs
proc chain_flops {net chain} {
  set flops {}
  set outputs {}
  lassign [next_hop $net $chain 0] iterm head
  set tail {}
  while {$iterm ne ""} {
    set inst [$iterm getInst]
    if {[$inst getName] eq "scan_out_buffer_$chain"} {
      set tail $iterm
      break
    }
    lappend flops $inst
    lassign [next_hop [[$inst findITerm QN] getNet] $chain 0] iterm out
    lappend outputs $out
  }
  if {$tail eq ""} {
    utl::error FLW 71 "scan chain $chain does not end on scan_out_buffer_$chain"
  }
  return [list $head $flops $outputs $tail]
}

# the tree has clustered the flops under its leaf buffers, and hops between two leaves took nearly all
# the scan hold cells, so each chain now walks every leaf's flops in a run of their own; at a top the
# registers clocked after the partitions' flops come first and those clocked before them last, so that
# a hop between the groups runs from a later clock to an earlier one, the side that hold favours
set groups {}
if {[info exists ::env(CTS_PARTITIONS)]} {
  source $::env(FLOW_DIR)/boundary.tcl
  lassign [boundary_registers $block $::env(CTS_PARTITIONS)] launching capturing
  foreach name $capturing { dict set groups $name 0 }
  foreach name $launching { dict set groups $name 2 }
}

set hops 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[[expr {$first_port + $chain}]\]"] getNet]
  lassign [chain_flops $in_net $chain] head flops outputs tail
  set scan_out [dict create]
  foreach inst $flops out $outputs {
    dict set scan_out [$inst getName] $out
  }

  # leaves by boundary group, then by place along the chain's strip
  set parts {}
  set xs {}
  foreach inst $flops {
    set group [expr {[dict exists $groups [$inst getName]] ? [dict get $groups [$inst getName]] : 1}]
    lassign [$inst getLocation] x y
    lappend xs $x
    dict lappend parts [list $group [[[$inst findITerm CLK] getNet] getName]] [list $x $y $inst]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set order {}
  dict for {key part} $parts {
    set count [llength $part]
    set cx [expr {[tcl::mathop::+ {*}[lmap flop $part {lindex $flop 0}]] / $count}]
    set cy [expr {[tcl::mathop::+ {*}[lmap flop $part {lindex $flop 1}]] / $count}]
    set rank [expr {$cx < $middle ? $cy : 2000000000 - $cy}]
    lappend order [list [lindex $key 0] $rank $key]
  }
  set order [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $order]]

  set previous $head
  foreach entry $order {
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 [dict get $parts [lindex $entry 2]]]] {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set previous [dict get $scan_out [$inst getName]]
    }
  }
  $tail connect $previous
  incr hops [expr {[llength $order] - 1}]
}
utl::info FLW 72 "scan chains restitched by leaf clock net: $hops hops between leaves"
