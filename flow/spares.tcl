# spare-cell pool: clusters placed so that every standard cell lies within the radius of one, each
# with every spare type, inputs tied low by a tie cell of its own, outputs open
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# cell centres after global placement
set logic 0
set cells_file $::env(RESULTS_DIR)/spare_cells.txt
set file [open $cells_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  puts $file [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr logic
}

# ports too, since the buffers that the repair puts at them come later
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $file [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# and the memories' clock pins, beside which the tree step puts their clock gates, on the side of the
# macro nearer the pin
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set outline [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal] || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
      set box [$pin getBBox]
      if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMin]} {
        set x [$outline xMin]
      } else {
        set x [$outline xMax]
      }
      puts $file [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}
close $file

# the pool of one cluster
set pool {}
set per_cluster 0
foreach entry $::env(SPARE_POOL) {
  lassign [split $entry :] base count
  set vt $::env(SPARE_VT)
  if {[string match SDF* $base]} {
    set vt $::env(SPARE_FLOP_VT)
  }
  set master [$db findMaster ${base}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 70 "no spare master ${base}_ASAP7_75t_$vt"
  }
  regsub {x[0-9p]+$} [string tolower $base] {} label
  lappend pool $label $master $count
  incr per_cluster $count
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}

# clusters: enough to cover the level and to reach the pool's share of its cells
set clusters [expr {int(ceil($logic * $::env(SPARE_SHARE) / double($per_cluster)))}]
set sites_file $::env(RESULTS_DIR)/spare_sites.txt
set message [exec python3 $::env(FLOW_DIR)/spare_sites.py --cells $cells_file \
  --radius [expr {$::env(SPARE_RADIUS) - $::env(SPARE_PLACE_MARGIN)}] --clusters $clusters --out $sites_file]
utl::info FLW 71 "spare clusters: $message"

# where the tree would reach far clusters at more power than the spares' own pins, the clock pins are
# tied with the rest, and a later change connects them to a leaf
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set tied [expr {[info exists ::env(SPARE_CLOCK_TIED)] && $::env(SPARE_CLOCK_TIED)}]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set record [open $::env(RESULTS_DIR)/spares.tsv w]
puts $record "cluster\tinstance\tmaster\tx_um\ty_um"

# spares in rows of about 4 um around the centre, for the detailed placer to legalize
set cluster 0
set file [open $sites_file]
foreach line [split [string trim [read $file]] \n] {
  lassign $line centre_x centre_y
  set name_prefix [format "spare_%02d" $cluster]
  set x0 [expr {round(($centre_x - 2.0) * $dbu)}]
  set y [expr {round($centre_y * $dbu) - 2 * $site_height}]
  set x $x0
  foreach {label master count} $pool {
    for {set index 0} {$index < $count} {incr index} {
      set name ${name_prefix}_${label}_$index
      set inst [odb::dbInst_create $block $master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_tie_net]
      [$tie findITerm $tie_pin] connect $tie_net

      set clocked 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getSigType] eq "CLOCK" && !$tied} {
          $iterm connect $clock_net
          set clocked 1
        } else {
          $iterm connect $tie_net
        }
      }

      # clocked spares stay free for the tree builder, which stops on a dont_touch sink
      if {!$clocked} {
        $inst setDoNotTouch 1
      }
      $tie setDoNotTouch 1
      $tie_net setDoNotTouch 1

      foreach placed [list $inst $tie] {
        $placed setLocation $x $y
        $placed setPlacementStatus PLACED
        puts $record [format "%d\t%s\t%s\t%.3f\t%.3f" $cluster [$placed getName] [[$placed getMaster] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set x [expr {$x + [[$placed getMaster] getWidth]}]
      }
      if {$x - $x0 > 4 * $dbu} {
        set x $x0
        set y [expr {$y + $site_height}]
      }
    }
  }
  incr cluster
}
close $file
close $record

set sinks 0
foreach iterm [$clock_net getITerms] {
  if {[string match spare_* [[$iterm getInst] getName]]} {
    incr sinks
  }
}
set expected 0
foreach {label master count} $pool {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      incr expected [expr {$count * $cluster}]
    }
  }
}
if {$tied} {
  set expected 0
}
if {$sinks != $expected || (!$tied && $sinks == 0)} {
  utl::error FLW 73 "$sinks spare clock pins on [$clock_net getName], $expected expected"
}
utl::info FLW 72 "spares: $cluster clusters of $per_cluster cells and their ties, for $logic placed cells, $sinks clock pins on [$clock_net getName]"
