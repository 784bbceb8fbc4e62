# hold ECO on the routed layout, where the top sets a margin for it; the top's waits for the closing
# session, which measures its output margin first
if {[info exists ::env(ECO_HOLD_MARGIN)] && (![info exists ::env(HOLD_OUTPUT_KEPT)] || [info exists ::env(HOLD_OUTPUT_MARGIN)])} {
  source $::env(FLOW_DIR)/eco_hold.tcl
}

# partition inputs near their budgets, in the top's closing session after its hold ECO
if {[info exists ::env(BUDGET_ECO_LIMITS)] && [info exists ::env(HOLD_OUTPUT_MARGIN)]} {
  source $::env(FLOW_DIR)/eco_budgets.tcl
}

# the router can leave a few markers at the banks' pin edges: the nets there are routed again from
# their guides, which closes them where another pass over the whole block does not
set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 0} {$round < 3} {incr round} {
  set nets {}
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend nets $name
        }
      }
    }
  }
  close $report
  if {![llength $nets]} {
    break
  }

  set nets [lsort -unique $nets]
  utl::info FLW 40 "routing [llength $nets] nets again: [lrange $nets 0 9]"
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
