# every signal pin where the earlier release's routed layout has it, from the footprint DEF that the
# frozen check compares with; the pin placer then leaves the pins alone
set file [open $::env(PIN_FOOTPRINT)]
set in_pins 0
set placed 0
set statement ""
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {[regexp {^PINS \d+ ;} $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} continue
  if {$line eq "END PINS"} break
  append statement " $line"
  if {![string match "*;" $line]} continue

  if {[regexp {USE (POWER|GROUND)} $statement]} {
    set statement ""
    continue
  }
  if {![regexp {^ *- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$} \
    $statement -> name layer x1 y1 x2 y2 status x y orient]} {
    utl::error FLW 95 "unparsed pin in $::env(PIN_FOOTPRINT): [string range $statement 0 80]"
  }
  if {$orient ne "N"} {
    utl::error FLW 96 "pin $name of $::env(PIN_FOOTPRINT) has orientation $orient"
  }

  # the shape as drawn there, to the nanometre, which the pin placer's own sizing does not keep
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 99 "pin $name of $::env(PIN_FOOTPRINT) is not a port of the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
    [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
  incr placed
  set statement ""
}
close $file
set signals [llength [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
}]]
if {$placed != $signals} {
  utl::error FLW 97 "$placed pins placed from $::env(PIN_FOOTPRINT), the design has $signals signal pins"
}
utl::info FLW 98 "$placed pins placed as in $::env(PIN_FOOTPRINT)"
