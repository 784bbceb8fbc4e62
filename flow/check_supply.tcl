# every supply pin on a net, and every supply shape joined
set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins]} {
  utl::error FLW 20 "[llength $open_pins] supply pins open, such as [lrange $open_pins 0 4]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
