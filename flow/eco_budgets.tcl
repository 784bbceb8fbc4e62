# Partition inputs that the routed top leaves too close to their budgets at the slow corner. They are
# read as the port budget check and the sign-off read them: extracted, in the function mode's
# constraints, with the top's port delays counted from the register nearest the mean clock arrival,
# which the constraints pick only once the parasitics are in. On such an input's path a delay cell from the hold repair is swapped for a plain
# buffer of its threshold voltage where the input still keeps its minimum at the fast corner, and the
# nets that it touches are routed again.
set block [ord::get_db_block]

proc budget_limits {path} {
  set file [open $path]
  set limits [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^reference \S+ (\S+) (\S+)$} $line -> early late]} {
      dict set limits reference [list $early $late]
    } elseif {[regexp {^(\S+) input (\S+) (\S+)$} $line -> port maximum minimum]} {
      dict set limits ports $port [list $maximum $minimum]
    }
  }
  close $file
  if {![dict exists $limits reference] || ![dict exists $limits ports]} {
    utl::error FLW 100 "no reference flop or no input budgets in $path"
  }
  return $limits
}

proc budget_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/eco_budgets.spef
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
  read_sdc $::env(BUDGET_ECO_SDC)
}

proc worst_arrival {pin side} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_${side}_$edge]
    if {$time ne "" && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$times]
}

# margins of every timed partition input: {max_margin min_margin instance port}; the max side at the
# slow corner from the clock's late arrival, the min side at the fast corner from its early arrival
proc budget_margins {slow fast} {
  set margins {}
  lassign [dict get $slow reference] - late_reference
  lassign [dict get $fast reference] early_reference -
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(BUDGET_ECO_PARTITIONS)} continue
    set head [$inst getName]
    set clock [get_pins $head/clk]
    set late [expr {[get_property $clock arrival_max_rise] + $late_reference}]
    set early [expr {[get_property $clock arrival_min_rise] + $early_reference}]
    dict for {port limits} [dict get $slow ports] {
      set pin [get_pins $head/$port]
      if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
      set arrival_max [worst_arrival $pin max]
      set arrival_min [worst_arrival $pin min]
      if {$arrival_max eq "" || $arrival_min eq ""} continue
      set minimum [lindex [dict get $fast ports $port] 1]
      lappend margins [list [expr {[lindex $limits 0] - ($arrival_max - $late)}] \
        [expr {$arrival_min - $early - $minimum}] $head $port]
    }
  }
  return [lsort -real -index 0 $margins]
}

proc budget_report {label margins} {
  set over 0
  foreach margin $margins {
    if {[lindex $margin 0] < 0 || [lindex $margin 1] < 0} {
      incr over
    }
  }
  set closest_max [lindex $margins 0]
  set closest_min [lindex [lsort -real -index 1 $margins] 0]
  utl::info FLW 101 [format "port budgets, %s: %d inputs, %d outside, closest max %.1f ps at %s/%s, closest min %.1f ps at %s/%s" \
    $label [llength $margins] $over [lindex $closest_max 0] [lindex $closest_max 2] [lindex $closest_max 3] \
    [lindex $closest_min 1] [lindex $closest_min 2] [lindex $closest_min 3]]
}

# delay cells on the chain of buffers that drives an input, back to a port or another cell
proc delay_cells_before {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(HB\dxp67|BUFx\d+f?)_ASAP7_75t_} $master]} break
    if {[string match HB* $master]} {
      lappend cells $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

set slow_limits [budget_limits [lindex $::env(BUDGET_ECO_LIMITS) 0]]
set fast_limits [budget_limits [lindex $::env(BUDGET_ECO_LIMITS) 1]]
budget_extract
set margins [budget_margins $slow_limits $fast_limits]
budget_report "extracted, before" $margins

# delay cells on the paths of the inputs closest to their budgets, each cell once
set candidates [dict create]
foreach margin $margins {
  lassign $margin max_margin - head port
  if {$max_margin >= $::env(BUDGET_ECO_MARGIN)} break
  foreach cell [delay_cells_before [[$block findInst $head] findITerm $port]] {
    dict set candidates $cell [list $head $port]
  }
}

set swapped {}
set kept 0
if {[dict size $candidates]} {
  global_route -start_incremental
  lassign [dict get $fast_limits reference] early_reference -
  dict for {cell input} $candidates {
    lassign $input head port
    set pin [get_pins $head/$port]
    set minimum [lindex [dict get $fast_limits ports $port] 1]
    set master [[$cell getMaster] getName]
    regexp {_ASAP7_75t_(\w+)$} $master -> threshold
    $cell swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$threshold]
    set early [expr {[get_property [get_pins $head/clk] arrival_min_rise] + $early_reference}]
    if {[worst_arrival $pin min] - $early - $minimum < $::env(BUDGET_ECO_KEPT)} {
      $cell swapMaster [[ord::get_db] findMaster $master]
      incr kept
    } else {
      lappend swapped $cell
    }
  }
  if {![llength $swapped]} {
    global_route -end_incremental
  }
}

if {[llength $swapped]} {
  set touched {}
  foreach cell $swapped {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  utl::info FLW 102 "port budgets: [llength $swapped] delay cells swapped for buffers, $kept kept for the minimum, [llength $touched] nets to route again"

  # only the swapped cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $swapped} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

  budget_extract
  budget_report "extracted, after" [budget_margins $slow_limits $fast_limits]
}
