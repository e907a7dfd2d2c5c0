set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $::env(SPARE_PREFIX)

proc spare_box_hits {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# keep-outs
# Each macro is kept clear by its halo and SPARE_MACRO_SPACE, which also
# covers the rows of its read capture flops. A passage between two macros
# narrower than SPARE_PASSAGE (a window channel, a strip gap) is kept clear
# whole, and so are SPARE_MOUTH um in front of both its ends, where its wires
# fan out. At half the spine's width that takes the spine's rows at the
# height of the window channels, which carry the return crossbar. Placement
# regions (the point output flops) stay free as well.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set space [expr {int(($::env(MACRO_HALO) + $::env(SPARE_MACRO_SPACE)) * $dbu)}]
set passage [expr {int($::env(SPARE_PASSAGE) * $dbu)}]
set mouth [expr {int($::env(SPARE_MOUTH) * $dbu)}]
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
    [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    if {$x1 > $x0 && [$b yMin] >= [$a yMax] && [$b yMin] - [$a yMax] < $passage} {
      lappend keep_outs [list [expr {$x0 - $mouth}] [$a yMax] [expr {$x1 + $mouth}] [$b yMin]]
    }
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {$y1 > $y0 && [$b xMin] >= [$a xMax] && [$b xMin] - [$a xMax] < $passage} {
      lappend keep_outs [list [$a xMax] [expr {$y0 - $mouth}] [$b xMin] [expr {$y1 + $mouth}]]
    }
  }
}

# grid
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [expr {int($pitch_x * $dbu)}]
set pitch_y [expr {int($pitch_y * $dbu)}]
set columns [expr {[$core dx] / $pitch_x}]
set lines [expr {[$core dy] / $pitch_y}]
set grid_x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2}]
set grid_y0 [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch_y) / 2}]

# A point is used when the square of SPARE_WINDOW round it meets no keep-out.
set half [expr {int($::env(SPARE_WINDOW) * $dbu / 2)}]
set points {}
set skipped 0
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$grid_x0 + $i * $pitch_x}]
    set y [expr {$grid_y0 + $j * $pitch_y}]
    set corners [list [list [expr {$x - $half}] [expr {$y - $half}]] [list [expr {$x + $half}] [expr {$y - $half}]] \
      [list [expr {$x - $half}] [expr {$y + $half}]] [list [expr {$x + $half}] [expr {$y + $half}]] [list $x $y]]
    set blocked 0
    foreach corner $corners {
      incr blocked [spare_box_hits $keep_outs {*}$corner]
    }
    if {$blocked} {
      incr skipped
      continue
    }
    lappend points [list $x $y]
  }
}

# clusters
# The cells of a cluster are laid side by side in rows of about
# SPARE_ROW_WIDTH um around the grid point and fixed (FIRM) before global
# placement, which places the logic round them, so that their number does not
# depend on how densely the logic is placed. Every input is tied through tie cells of the
# cluster with at most SPARE_TIE_FANOUT loads each, low unless its pin is
# named in SPARE_HIGH_PINS, and every output is left open. Gates and tie
# cells are dont_touch. Flops are not, because the tree builder stops on a
# dont_touch flop, and their clock pin is tied low, so that no tree reaches
# them.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[lindex $rows 0] getSpacing]
set row_orient [dict create]
foreach row $rows {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
lassign $::env(SPARE_TIES) low_tie high_tie
set tie_master(low) [$db findMaster [lindex [split $low_tie /] 0]]
set tie_pin(low) [lindex [split $low_tie /] 1]
set tie_master(high) [$db findMaster [lindex [split $high_tie /] 0]]
set tie_pin(high) [lindex [split $high_tie /] 1]
set row_width [expr {int($::env(SPARE_ROW_WIDTH) * $dbu)}]

set ::spare_cells {}
set counts [dict create]
set cluster 0
foreach point $points {
  lassign $point x y
  set members {}
  set held {}
  set pins [dict create low {} high {}]
  foreach {name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "$prefix${cluster}_[string map {sg13g2_ {}} $name]_$k"]
      lappend members $inst
      dict incr counts $name
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set level [expr {[[$iterm getMTerm] getName] in $::env(SPARE_HIGH_PINS) ? "high" : "low"}]
        dict lappend pins $level $iterm
      }
    }
  }
  foreach level {low high} {
    set loads [dict get $pins $level]
    for {set k 0} {$k * $::env(SPARE_TIE_FANOUT) < [llength $loads]} {incr k} {
      set tie [odb::dbInst_create $block $tie_master($level) "$prefix${cluster}_tie_${level}_$k"]
      set net [odb::dbNet_create $block "$prefix${cluster}_${level}_$k"]
      [$tie findITerm $tie_pin($level)] connect $net
      foreach iterm [lrange $loads [expr {$k * $::env(SPARE_TIE_FANOUT)}] [expr {($k + 1) * $::env(SPARE_TIE_FANOUT) - 1}]] {
        $iterm connect $net
      }
      lappend members $tie
      dict incr counts [$tie_master($level) getName]
      lappend held $tie $net
    }
  }
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      lappend held $inst
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }

  # rows around the point
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set row_count [expr {($width + $row_width - 1) / $row_width}]
  set left [expr {[$core xMin] + (($x - $row_width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core yMin] + (($y - [$core yMin]) / $row_height - $row_count / 2) * $row_height}]
  set place_x $left
  set place_y $bottom
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    if {$place_x > $left && $place_x + $cell_width > $left + $row_width} {
      set place_x $left
      incr place_y $row_height
    }
    if {![dict exists $row_orient $place_y]} {
      error "spares: no row at [expr {double($place_y) / $dbu}] um for cluster $cluster"
    }
    $inst setOrient [dict get $row_orient $place_y]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus FIRM
    incr place_x $cell_width
  }
  lappend ::spare_cells {*}$members
  incr cluster
}

set spare_area 0.0
dict for {name count} $counts {
  set master [$db findMaster $name]
  set spare_area [expr {$spare_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  puts "spares: $count $name"
}
puts [format "spares: %d clusters of %d cells, %d cells and %.0f um2 in all; %d grid points left out by macros, passages and regions" \
  $cluster [expr {[llength $::spare_cells] / max($cluster, 1)}] [llength $::spare_cells] $spare_area $skipped]
if {!$cluster} {
  error "spares: no grid point is free for a cluster"
}
