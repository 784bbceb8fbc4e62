set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, the M5 and M6 straps and the clock nets; other wiring would hide the placement
proc draw {} {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M1 M5 M6} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Nets/*" visible false
  foreach kind {Clock Power Ground} {
    gui::set_display_controls "Nets/$kind" visible true
  }

  # the clock tree alone: its wires on every layer, the macros and no other cells
  if {[info exists ::env(PICTURE_CLOCK)]} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach kind {Power Ground} {
      gui::set_display_controls "Nets/$kind" visible false
    }
  }
  # the cells that a late change added, listed one name a line, highlighted over the layout
  if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M1" visible true
    gui::set_display_controls "Nets/*" visible false
    set names [open $::env(PICTURE_HIGHLIGHT)]
    set count 0
    foreach name [split [read $names] "\n"] {
      if {$name eq ""} { continue }
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        error "picture: no cell $name in the layout"
      }
      gui::highlight_inst $name 0
      incr count
    }
    close $names
    puts "picture: $count cells highlighted"
  }
  # only the cells' neighbourhood, PICTURE_MARGIN um round the box that holds them
  if {[info exists ::env(PICTURE_HIGHLIGHT)] && [info exists ::env(PICTURE_MARGIN)]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box {}
    set names [open $::env(PICTURE_HIGHLIGHT)]
    foreach name [split [read $names] "\n"] {
      if {$name eq ""} { continue }
      set cell [[$block findInst $name] getBBox]
      set edges [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      if {$box eq {}} {
        set box $edges
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                      [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
      }
    }
    close $names
    set unit [$block getDbUnitsPerMicron]
    set margin [expr {$::env(PICTURE_MARGIN) * $unit}]
    set area [list [expr {max([$die xMin], [lindex $box 0] - $margin) / double($unit)}] \
                   [expr {max([$die yMin], [lindex $box 1] - $margin) / double($unit)}] \
                   [expr {min([$die xMax], [lindex $box 2] + $margin) / double($unit)}] \
                   [expr {min([$die yMax], [lindex $box 3] + $margin) / double($unit)}]]
    puts "picture: area $area"
    save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
    return
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
gui::show draw false
