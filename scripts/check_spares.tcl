set input $::env(LAYOUT_INPUT)
if {![file isfile $input] || ![file readable $input]} {
  error "spares: cannot read $input"
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set passed 0
set failed 0

proc result {ok message} {
  if {$ok} {
    puts "ok    $message"
    incr ::passed
  } else {
    puts "FAIL  $message"
    incr ::failed
  }
}

proc first_of {items} {
  if {![llength $items]} {
    return ""
  }
  return ", such as [lindex $items 0]"
}

# cluster contents
# A cluster holds SPARE_CELLS and the tie cells for their inputs, at most
# SPARE_TIE_FANOUT loads on each.
set expected [dict create]
set loads [dict create low 0 high 0]
foreach {name count} $::env(SPARE_CELLS) {
  dict incr expected $name $count
  foreach mterm [[$db findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    dict incr loads [expr {[$mterm getName] in $::env(SPARE_HIGH_PINS) ? "high" : "low"}] $count
  }
}
lassign $::env(SPARE_TIES) low_tie high_tie
set tie(low) [lindex [split $low_tie /] 0]
set tie(high) [lindex [split $high_tie /] 0]
foreach level {low high} {
  set ties [expr {([dict get $loads $level] + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
  if {$ties} {
    dict incr expected $tie($level) $ties
  }
}

# The whole state of the spares: every spare with its cell, place, dont_touch
# and the connection of every signal pin, so that two states can be compared.
proc spare_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$::prefix*" [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [$inst isDoNotTouch] $pins]
  }
  return $state
}

set spares [lmap inst [$block getInsts] { expr {[string match "$prefix*" [$inst getName]] ? $inst : [continue]} }]

# spares that a metal change has put to use, from its own list
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set list [open $::env(SPARE_USED)]
  gets $list
  while {[gets $list line] >= 0} {
    lassign [split $line "\t"] role name
    if {[$block findInst $name] eq "NULL"} {
      error "check_spares: $name of $::env(SPARE_USED) is not in the design"
    }
    dict set used $name $role
  }
  close $list
  puts "info  [dict size $used] spares in use, from $::env(SPARE_USED)"
}
set clusters [dict create]
foreach inst $spares {
  if {![regexp "^${prefix}(\[0-9\]+)_" [$inst getName] -> cluster]} {
    set cluster "?"
  }
  dict lappend clusters $cluster $inst
}
set short {}
dict for {cluster members} $clusters {
  set found [dict create]
  foreach inst $members {
    dict incr found [[$inst getMaster] getName]
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
    lappend short "$cluster ([lsort -stride 2 $found])"
  }
}
result [expr {[dict size $clusters] > 0 && ![llength $short]}] \
  "[dict size $clusters] clusters of $prefix*, [llength $spares] cells, each with the cells of SPARE_CELLS and its ties[first_of $short]"
result [expr {[dict size $clusters] == $::env(SPARE_CLUSTERS)}] \
  "[dict size $clusters] spare clusters, $::env(SPARE_CLUSTERS) wanted"

# ties, open outputs, clocks
set untied {}
set driving {}
set foreign {}
set clocked {}
set touchable {}
set moved {}
foreach inst $spares {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in [list $tie(low) $tie(high)]} {
    set net [[lindex [signal_pins $inst Output] 0] getNet]
    if {$net eq "NULL"} {
      lappend untied "[$inst getName] drives nothing"
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match "$prefix*" [[$iterm getInst] getName]]} {
        lappend foreign "[$net getName] reaches [[$iterm getInst] getName]"
      }
    }
    if {[$net getBTermCount] || [llength [$net getITerms]] - 1 > $::env(SPARE_TIE_FANOUT)} {
      lappend foreign "[$net getName] has [expr {[llength [$net getITerms]] - 1}] loads or a port"
    }
  } elseif {![dict exists $used [$inst getName]]} {
    foreach iterm [signal_pins $inst Input] {
      set pin [[$iterm getMTerm] getName]
      set level [expr {$pin in $::env(SPARE_HIGH_PINS) ? "high" : "low"}]
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie($level)
          || ![string match "$prefix*" [[$driver getInst] getName]]} {
        lappend untied "[$inst getName]/$pin is not tied $level by a spare tie cell"
      } elseif {[$net getSigType] eq "CLOCK"} {
        lappend clocked "[$inst getName]/$pin"
      }
    }
    foreach iterm [signal_pins $inst Output] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [$net getBTermCount])} {
        lappend driving "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {![$master isSequential] && ![$inst isDoNotTouch]} {
    lappend touchable [$inst getName]
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend moved "[$inst getName] is [$inst getPlacementStatus]"
  }
}
result [expr {![llength $untied]}] "every free spare input tied by a tie cell of its cluster, RESET_B high, the rest low[first_of $untied]"
result [expr {![llength $foreign]}] "spare tie cells drive spare pins only, at most $::env(SPARE_TIE_FANOUT) each[first_of $foreign]"
result [expr {![llength $driving]}] "every free spare output open[first_of $driving]"
result [expr {![llength $clocked]}] "no free spare pin on a clock net[first_of $clocked]"
result [expr {![llength $touchable]}] "spare gates and tie cells dont_touch, flops free[first_of $touchable]"
result [expr {![llength $moved]}] "spares placed FIRM[first_of $moved]"

# list of the spares
# One line a cell, with its place in um and, for a gate or flop, the tie cell
# of each input.
if {[info exists ::env(SPARE_LIST)]} {
  set list [open $::env(SPARE_LIST) w]
  puts $list "instance,cell,cluster,x_um,y_um,orientation,inputs,use"
  set by_name [dict create]
  foreach inst $spares {
    dict set by_name [$inst getName] $inst
  }
  foreach name [lsort -dictionary [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    regexp "^${prefix}(\[0-9\]+)_" [$inst getName] -> cluster
    set inputs {}
    foreach iterm [signal_pins $inst Input] {
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      lappend inputs "[[$iterm getMTerm] getName]=[expr {$driver eq "NULL" ? "open" : [[$driver getInst] getName]}]"
    }
    lassign [$inst getLocation] x y
    set use [expr {[dict exists $used $name] ? [dict get $used $name] : ""}]
    puts $list [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s" [$inst getName] [[$inst getMaster] getName] $cluster \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [join $inputs " "] $use]
  }
  close $list
  puts "info  list of [llength $spares] spares written to $::env(SPARE_LIST)"
}

# repair and buffer removal
# Run here on the database in memory, never written back: every spare must
# come through with its cell, place and pins.
if {[info exists ::env(SPARE_REPAIR)] && $::env(SPARE_REPAIR)} {
  set before [spare_state]
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set after [spare_state]
  set changed [lmap key [dict keys $before] { expr {[dict exists $after $key] && [dict get $after $key] eq [dict get $before $key] ? [continue] : $key} }]
  result [expr {![llength $changed]}] "[dict size $before] spares unchanged by repair_design and repair_timing[first_of $changed]"

  # Without a list, remove_buffers takes every buffer it may, the clock tree
  # and the scan enable tree among them.
  set buffers [llength [lmap inst $spares { expr {[string match *_buf_* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
  remove_buffers
  set after [spare_state]
  set changed [lmap key [dict keys $before] { expr {[dict exists $after $key] && [dict get $after $key] eq [dict get $before $key] ? [continue] : $key} }]
  result [expr {![llength $changed]}] "[dict size $before] spares, $buffers of them buffers, unchanged by remove_buffers[first_of $changed]"
}

puts "$passed passed, $failed failed: spare cells of $input"
if {$failed} {
  exit 1
}
