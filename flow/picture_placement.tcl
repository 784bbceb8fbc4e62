set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and pins up to M5 without wiring; the partitions' M6 supply pins and obstructions would cover them
proc draw {} {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }

  # partition names and a marker on each clock trunk buffer, which is too small to be seen at this scale
  set block [ord::get_db_block]
  set scale [expr {2.0 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / $scale}] [expr {([$box yMin] + [$box yMax]) / $scale}]]
    if {[string match clktrunk_* [$inst getName]] && [$master getType] ne "CORE_WELLTAP"} {
      add_label -position $centre -anchor center -color red -size 40 o
    } elseif {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      add_label -position $centre -anchor center -color white -size 40 [$inst getName]
    }
  }
  select -type Inst -name clktrunk_* -highlight 0

  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show draw false
